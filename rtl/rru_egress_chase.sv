module rru_egress_chase #(
  parameter int BANKS = 6,
  parameter int CREDITS = 7
) (
  input  logic                          clk,
  input  logic                          reset,

  // next packet
  input  logic                          front_valid,
  output logic                          front_take,
  input  logic                          front_discard,
  input  logic [7:0]                    front_address,
  input  logic [BANKS-1:0]              front_bank,
  input  logic [7:0]                    front_cells_minus_one,
  input  rru_pkg::descriptor_t          front_descriptor,

  // link macros
  input  logic [BANKS-1:0][31:0]        link_read_data,
  output logic [BANKS-1:0]              chase_next_select,
  output logic [7:0]                    chase_next_address,
  output logic [BANKS-1:0]              chase_early_select,
  output logic [7:0]                    chase_early_address,
  output logic [BANKS-1:0]              chase_select,
  output logic                          chase_cell,
  output logic [BANKS-1:0]              chase_safe,
  output logic [BANKS-1:0]              chase_busy,

  // slot return
  output logic                          return_valid,
  output logic [BANKS-1:0]              return_bank,
  output logic [7:0]                    return_address,
  input  logic                          return_ready,

  // beats toward the output FIFO
  output logic                          issue_valid,
  output logic                          issue_first,
  output logic                          issue_last,
  output rru_pkg::descriptor_t          issue_descriptor,
  input  logic                          beat_done,
  output logic                          discard_busy
);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  import rru_pkg::*;

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   link_pending;
  logic [BANKS-1:0]       read_bank;
  logic                   resume_valid;
  logic [7:0]             resume_address;
  logic [BANKS-1:0]       resume_bank;
  logic                   current_discard;
  descriptor_t            current_descriptor;
  logic [7:0]             cells_left;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_spent;

  logic [7:0]             next_address;
  logic [BANKS-1:0]       next_bank;
  logic                   in_packet;
  logic                   start;
  logic                   beat;
  logic                   go;
  logic                   last;
  logic [7:0]             early_address;
  logic [7:0]             chase_address;
  logic [BANKS-1:0]       early_bank;
  link_cell_t [BANKS-1:0] link_word;

  // one-cycle loop from the link read data through the bank select by the
  // registered read bank, while whatever stops the chase comes from registers
  always_comb begin
    next_address = '0;
    next_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_word[b] = link_read_data[b];
      next_address |= link_word[b].next_address & {8{read_bank[b]}};
      next_bank |= link_word[b].next_bank[BANKS-1:0] & {BANKS{read_bank[b]}};
    end
  end

  assign in_packet = link_pending | resume_valid;
  assign start = !in_packet & front_valid;
  assign beat = in_packet ? !current_discard : !front_discard;
  assign go = (in_packet | front_valid) & (!beat | credits != '0)
              & (!return_valid | return_ready);
  assign last = in_packet ? cells_left == 8'd1 : front_cells_minus_one == '0;

  assign early_address = resume_valid ? resume_address : front_address;
  assign early_bank = resume_valid ? resume_bank : front_bank;

  // the link data meets a single mux at the bank, after the early address
  assign chase_next_select = next_bank & {BANKS{go & link_pending}};
  assign chase_next_address = next_address;
  assign chase_early_select = early_bank & {BANKS{go & !link_pending}};
  assign chase_early_address = early_address;
  assign chase_select = chase_next_select | chase_early_select;
  assign chase_address = link_pending ? next_address : early_address;
  assign chase_cell = beat;
  // inside a packet the next read lies in another bank than the current one
  assign chase_safe = read_bank & {BANKS{link_pending}};
  // the bank of a head read that can go in this cycle, leaving out the late
  // slot-return handshake, so that writes keep off it
  assign chase_busy = early_bank & {BANKS{!link_pending & (in_packet | front_valid) & (!beat | credits != '0)}};
  assign front_take = go & start;

  // packet state
  // the discard flag is a cycle late, to keep the chase loop's state off it
  always_ff @(posedge clk) begin
    if (reset) begin
      link_pending <= 1'b0;
      resume_valid <= 1'b0;
      discard_busy <= 1'b0;
    end else begin
      discard_busy <= in_packet & current_discard;
      link_pending <= go & !last;
      resume_valid <= go ? 1'b0 : in_packet;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= chase_select;
    if (!go && link_pending) begin
      resume_address <= next_address;
      resume_bank <= next_bank;
    end
    if (go) begin
      cells_left <= start ? front_cells_minus_one : cells_left - 8'd1;
    end
    if (front_take) begin
      current_discard <= front_discard;
      current_descriptor <= front_descriptor;
    end
  end

  // every slot read goes back to its pool
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= go | (return_valid & !return_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      return_bank <= chase_select;
      return_address <= chase_address;
    end
  end

  // output FIFO credits, with the late beat_done in the last mux
  assign credits_spent = credits - CREDIT_BITS'(go & beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= beat_done ? credits_spent + 1'b1 : credits_spent;
    end
  end

  assign issue_valid = go & beat;
  assign issue_first = start;
  assign issue_last = last;
  assign issue_descriptor = start ? front_descriptor : current_descriptor;

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    go |-> $onehot(chase_select));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    credits <= CREDIT_BITS'(CREDITS));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    link_pending |-> $onehot(read_bank));

  // within a packet the next cell lies in another bank, and only the last
  // cell of a complete packet carries the last flag
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    link_pending |-> (next_bank & read_bank) == '0);
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    link_pending && !current_discard |-> !link_last(read_bank, link_word));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    $past(go && last && beat) |-> link_last(read_bank, link_word));

  function automatic logic link_last(input logic [BANKS-1:0] bank, input link_cell_t [BANKS-1:0] word);
    link_last = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank[b]) begin
        link_last = word[b].last;
      end
    end
  endfunction

endmodule
