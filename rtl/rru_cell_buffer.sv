module rru_cell_buffer #(
  parameter int PLANES = 4,
  parameter int BANKS = PLANES + 2
) (
  input  logic                                clk,
  input  logic                                reset,

  // write queues of the planes
  input  logic [PLANES-1:0][rru_pkg::QUEUE_DEPTH-1:0]  queue_valid,
  input  logic [PLANES-1:0][rru_pkg::QUEUE_DEPTH-1:0][2:0] queue_bank,
  output logic [PLANES-1:0]                   grant,
  output logic [PLANES-1:0][rru_pkg::QUEUE_BITS-1:0]   grant_entry,
  input  rru_pkg::entry_t [PLANES-1:0]        grant_data,
  output logic [PLANES-1:0][1:0][rru_pkg::QUEUE_BITS-1:0] option_entry,
  input  rru_pkg::entry_t [PLANES-1:0][1:0]   option_data,
  output logic [PLANES-1:0][rru_pkg::QUEUE_BITS-1:0]   data_entry,
  input  logic [PLANES-1:0][rru_pkg::DATA_BITS-1:0]    data_word,
  output logic [PLANES-1:0]                   result_valid,
  output logic [PLANES-1:0]                   result_ok,
  output logic [PLANES-1:0][rru_pkg::QUEUE_BITS-1:0]   result_entry,
  output logic [PLANES-1:0]                   event_cell_in,

  // chase from the egress reader
  input  logic [BANKS-1:0]                    chase_next_select,
  input  logic [7:0]                          chase_next_address,
  input  logic [BANKS-1:0]                    chase_early_select,
  input  logic [7:0]                          chase_early_address,
  input  logic                                chase_cell,
  input  logic [BANKS-1:0]                    chase_safe,
  input  logic [BANKS-1:0]                    chase_busy,
  output logic [BANKS-1:0][31:0]              link_read_data,
  output logic                                cell_read_valid,
  output logic [255:0]                        cell_read_data,

  // free-list operations from the allocator
  input  logic [BANKS-1:0]                    list_valid,
  input  logic [BANKS-1:0]                    list_urgent,
  input  logic [BANKS-1:0]                    list_write,
  input  logic [BANKS-1:0][7:0]               list_address,
  input  logic [BANKS-1:0][31:0]              list_write_data,
  output logic [BANKS-1:0]                    link_busy,
  output logic [BANKS-1:0]                    bank_crowded
);

  import rru_pkg::*;

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic [PLANES-1:0][BANKS-1:0]  grant_bank;
  logic [BANKS-1:0][PLANES-1:0]  bank_writer;
  logic [PLANES-1:0][7:0]        write_address;
  logic [PLANES-1:0][31:0]       write_link;
  logic [PLANES-1:0][255:0]      write_bus;
  logic [BANKS-1:0]              write_done;
  logic [BANKS-1:0]              bank_read_valid;
  logic [BANKS-1:0][255:0]       bank_read_data;
  logic [PLANES-1:0]             plane_ok;
  logic [PLANES-1:0]             option_second;

  rru_buffer_arbiter #(
    .PLANES(PLANES),
    .BANKS (BANKS)
  ) u_arbiter (
    .clk        (clk),
    .reset      (reset),
    .queue_valid(queue_valid),
    .queue_bank (queue_bank),
    .safe_bank  (chase_safe),
    .busy_bank  (chase_busy),
    .grant      (grant),
    .grant_entry(grant_entry),
    .option_entry(option_entry),
    .option_second(option_second),
    .grant_bank (grant_bank),
    .bank_writer(bank_writer),
    .bank_claimed(link_busy),
    .bank_crowded(bank_crowded)
  );

  // link words of both options, the late switch last
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      link_cell_t [1:0] word;
      for (int k = 0; k < 2; k++) begin
        word[k] = '0;
        word[k].next_address = option_data[p][k].next[7:0];
        for (int b = 0; b < BANKS; b++) begin
          word[k].next_bank[b] = option_data[p][k].next[10:8] == 3'(b);
        end
        word[k].last = option_data[p][k].last;
        word[k].bytes = option_data[p][k].bytes;
      end
      write_link[p] = word[option_second[p]];
      write_address[p] = option_data[p][option_second[p]].slot[7:0];
    end
  end

  // Plane write buses, a cycle after the grant. The data is read from the
  // granted entry then, because the late switch between a plane's two
  // entries would otherwise reach every bit of the data mux.
  always_ff @(posedge clk) begin
    data_entry <= grant_entry;
  end

  assign write_bus = data_word;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    rru_buffer_bank #(
      .PLANES(PLANES)
    ) u_bank (
      .clk            (clk),
      .reset          (reset),
      .chase_next_select  (chase_next_select[b]),
      .chase_next_address (chase_next_address),
      .chase_early_select (chase_early_select[b]),
      .chase_early_address(chase_early_address),
      .chase_cell     (chase_cell),
      .list_valid     (list_valid[b]),
      .list_urgent    (list_urgent[b]),
      .list_write     (list_write[b]),
      .list_address   (list_address[b]),
      .list_write_data(list_write_data[b]),
      .writer         (bank_writer[b]),
      .write_address  (write_address),
      .write_link     (write_link),
      .write_bus      (write_bus),
      .write_done     (write_done[b]),
      .link_read_data (link_read_data[b]),
      .cell_read_valid(bank_read_valid[b]),
      .cell_read_data (bank_read_data[b])
    );
  end

  // write results
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      plane_ok[p] = |(grant_bank[p] & write_done);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    result_ok <= plane_ok;
    result_entry <= grant_entry;
  end

  assign event_cell_in = result_valid & result_ok;

  // egress read mux, at most one bank reads in a cycle
  always_comb begin
    cell_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      cell_read_data |= bank_read_data[b] & {256{bank_read_valid[b]}};
    end
  end

  assign cell_read_valid = |bank_read_valid;

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    $onehot0(bank_read_valid));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    $onehot0(chase_next_select | chase_early_select));

  // the granted entry lies in the bank it was granted for, its link word is
  // the one written, and its data is still there a cycle later
  for (genvar p = 0; p < PLANES; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      grant[p] |=> write_bus[p] == $past(grant_data[p].data));
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      grant[p] |-> grant_bank[p] == write_bank(grant_data[p].slot[10:8]));
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      grant[p] |-> write_address[p] == grant_data[p].slot[7:0]
                   && write_link[p][BANKS+7:0] == {write_bank(grant_data[p].next[10:8]), grant_data[p].next[7:0]});
  end

  function automatic logic [BANKS-1:0] write_bank(input logic [2:0] bank);
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] = bank == 3'(b);
    end
  endfunction

endmodule
