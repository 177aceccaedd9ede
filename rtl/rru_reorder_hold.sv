module rru_reorder_hold #(
  parameter int DEPTH = 32
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              push,
  input  rru_pkg::report_t  push_report,
  input  logic              pop,
  output logic              room,
  output logic              head_valid,
  output rru_pkg::report_t  head
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  rru_pkg::report_t      entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_next;
  logic [INDEX_BITS-1:0] read_next;

  assign count_next = count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
  assign read_next = read_index + INDEX_BITS'(pop);
  assign head_valid = count != '0;

  // the head is kept in a register of its own, so its users start from a flop
  always_ff @(posedge clk) begin
    if (push && count == (INDEX_BITS + 1)'(pop)) begin
      head <= push_report;
    end else begin
      head <= entries[read_next];
    end
  end

  // room for the report in the report stage and the one granted with it
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      read_index <= read_next;
      write_index <= write_index + INDEX_BITS'(push);
      count <= count_next;
      room <= count_next + (INDEX_BITS + 1)'(2) <= (INDEX_BITS + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_report;
    end
  end

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  hold_no_overflow: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    !push || pop || count != (INDEX_BITS + 1)'(DEPTH));
  hold_pop_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !pop || head_valid);

endmodule
