module rru_buffer_bank #(
  parameter int PLANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          chase_next_select,
  input  logic [7:0]                    chase_next_address,
  input  logic                          chase_early_select,
  input  logic [7:0]                    chase_early_address,
  input  logic                          chase_cell,

  input  logic                          list_valid,
  input  logic                          list_urgent,
  input  logic                          list_write,
  input  logic [7:0]                    list_address,
  input  logic [31:0]                   list_write_data,

  input  logic [PLANES-1:0]             writer,
  input  logic [PLANES-1:0][7:0]        write_address,
  input  logic [PLANES-1:0][31:0]       write_link,
  input  logic [PLANES-1:0][255:0]      write_bus,
  output logic                          write_done,

  output logic [31:0]                   link_read_data,
  output logic                          cell_read_valid,
  output logic [255:0]                  cell_read_data
);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  logic        write_valid;
  logic [7:0]  writer_address;
  logic [31:0] writer_link;
  logic        list_first;
  logic        other_valid;
  logic        other_write;
  logic [7:0]  other_address;
  logic [31:0] other_data;
  logic        chase_select;
  logic [7:0]  early_address;
  logic        link_enable;
  logic        link_write;
  logic [7:0]  link_address;

  logic              stage_valid;
  logic              stage_write;
  logic [7:0]        stage_address;
  logic [PLANES-1:0] stage_writer;

  logic         cell_enable;
  logic         cell_write;
  logic [7:0]   cell_address;
  logic [255:0] cell_write_data;
  logic [255:0] cell_data;
  logic         read_pending;
  logic         read_valid;
  logic [255:0] read_buffer;
  logic [255:0] writer_data;

  // granted queue write
  always_comb begin
    writer_address = '0;
    writer_link = '0;
    for (int p = 0; p < PLANES; p++) begin
      writer_address |= write_address[p] & {8{writer[p]}};
      writer_link |= write_link[p] & {32{writer[p]}};
    end
  end

  assign write_valid = |writer;

  // the allocator issues a plain list operation only into a cycle without a
  // queue write, while an urgent push takes the bank from that write
  assign list_first = list_urgent | !write_valid;
  assign other_valid = write_valid | list_valid;
  assign other_write = list_first ? list_write : 1'b1;
  assign other_address = list_first ? list_address : writer_address;
  assign other_data = list_first ? list_write_data : writer_link;

  // egress first, everything else cancelled on its bank
  assign chase_select = chase_next_select | chase_early_select;
  assign early_address = chase_early_select ? chase_early_address : other_address;
  assign link_enable = chase_select | other_valid;
  assign link_write = !chase_select & other_write;
  assign link_address = chase_next_select ? chase_next_address : early_address;
  assign write_done = write_valid & !list_urgent & !chase_select;

  rru_sram_256x32 u_link (
    .clk       (clk),
    .enable    (link_enable),
    .write     (link_write),
    .address   (link_address),
    .write_data(other_data),
    .read_data (link_read_data)
  );

  // fixed lag of two cycles to the cell macro
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      cell_enable <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      stage_valid <= (chase_select & chase_cell) | write_done;
      cell_enable <= stage_valid;
      read_pending <= cell_enable & !cell_write;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= write_done;
    stage_address <= link_address;
    stage_writer <= writer;
  end

  always_comb begin
    writer_data = '0;
    for (int p = 0; p < PLANES; p++) begin
      writer_data |= write_bus[p] & {256{stage_writer[p]}};
    end
  end

  always_ff @(posedge clk) begin
    cell_write <= stage_write;
    cell_address <= stage_address;
    cell_write_data <= writer_data;
  end

  rru_sram_cell u_cell (
    .clk       (clk),
    .enable    (cell_enable),
    .write     (cell_write),
    .address   (cell_address),
    .write_data(cell_write_data),
    .read_data (cell_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    read_buffer <= cell_data;
  end

  assign cell_read_valid = read_valid;
  assign cell_read_data = read_buffer;

  // one operation per macro per cycle
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    !(list_urgent && chase_select));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    !(chase_next_select && chase_early_select));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    !(list_valid && !list_urgent && write_valid));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    $onehot0(writer));

  // the cell macro follows the link macro by exactly two cycles at the same address
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    cell_enable |-> cell_address == $past(link_address, 2));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    cell_enable |-> $past(link_enable, 2) && cell_write == $past(link_write, 2));

endmodule
