module rru_reorder_hold #(
  parameter int DEPTH = 32
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              push,
  input  rru_pkg::report_t  push_report,
  input  logic              push_stale,
  input  logic              pop,
  input  rru_pkg::stamp_step_t stamp_now,
  output logic              room,
  output logic              pending,
  output rru_pkg::report_t  pending_report,
  output logic              pending_stale,
  output logic              head_valid,
  output rru_pkg::report_t  head,
  output logic              head_stale
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // the depth need not be a power of two (24 at three planes), so the indices wrap at it
  function automatic logic [INDEX_BITS-1:0] next_index(logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_after(logic [INDEX_BITS-1:0] index, logic [INDEX_BITS:0] steps);
    logic [INDEX_BITS+1:0] position;
    position = index + steps;
    return position >= DEPTH ? INDEX_BITS'(position - DEPTH) : INDEX_BITS'(position);
  endfunction

  rru_pkg::report_t      entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_next;
  logic [INDEX_BITS-1:0] read_next;
  logic                  popping;
  logic [INDEX_BITS:0]   stale_count;
  logic [INDEX_BITS:0]   stale_next;
  logic [INDEX_BITS-1:0] scan_index;
  logic                  scan_hit;

  // Push and pop come late from the report stage, so both are registered
  // first and the storage moves a cycle later. The pending push is seen as
  // part of the hold by its users.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      popping <= 1'b0;
    end else begin
      pending <= push;
      popping <= pop;
    end
  end

  always_ff @(posedge clk) begin
    pending_report <= push_report;
    pending_stale <= push_stale;
  end

  assign count_next = count + (INDEX_BITS + 1)'(pending) - (INDEX_BITS + 1)'(popping);
  assign read_next = popping ? next_index(read_index) : read_index;

  // room for the pending push, the report in the report stage and the one
  // granted with it, the report stage's push taken as made to keep it off
  // the late path
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      read_index <= read_next;
      write_index <= pending ? next_index(write_index) : write_index;
      count <= count_next;
      room <= count_next + (INDEX_BITS + 1)'(3) <= (INDEX_BITS + 1)'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      entries[write_index] <= pending_report;
    end
  end

  // the head is kept in a register of its own, so its users start from a flop
  always_ff @(posedge clk) begin
    if (pending && count == (INDEX_BITS + 1)'(popping)) begin
      head <= pending_report;
    end else begin
      head <= entries[read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= count_next != '0;
    end
  end

  // Stale entries, counted from the head. One entry is tested a cycle, the
  // first that is not yet counted, and an entry written stale makes every
  // entry ahead of it stale too. The head register follows the count.
  assign scan_index = index_after(read_index, stale_count);
  assign scan_hit = stale_count < count && rru_pkg::stamp_stale(entries[scan_index].stamp, stamp_now);

  always_comb begin
    stale_next = stale_count + (INDEX_BITS + 1)'(scan_hit);
    if (popping && stale_next != '0) begin
      stale_next = stale_next - 1'b1;
    end
    if (pending && pending_stale) begin
      stale_next = count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_count <= '0;
      head_stale <= 1'b0;
    end else begin
      stale_count <= stale_next;
      head_stale <= stale_next != '0;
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
    !pending || popping || count != (INDEX_BITS + 1)'(DEPTH));
  hold_stale_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) stale_count <= count);
  hold_index_in_range: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    int'(read_index) < DEPTH && int'(write_index) < DEPTH && (stale_count >= count || int'(scan_index) < DEPTH));
  hold_pop_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !popping || head_valid);

endmodule
