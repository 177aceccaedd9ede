module rru_alloc_pool #(
  parameter int DEPTH = 8,
  parameter int POP_LEVEL = 2,
  parameter int PUSH_LEVEL = 6,
  parameter int LOW_NODES = 8
) (
  input  logic        clk,
  input  logic        reset,

  // refill of one plane's offer
  input  logic        refill_take,
  output logic        refill_ready,
  output logic        nearly_full,
  output logic        list_low,
  output logic [7:0]  refill_address,

  // slot returned by the egress reader
  input  logic        return_valid,
  input  logic [7:0]  return_address,
  output logic        full,

  // free-list operation on the link macro
  input  logic        link_busy,
  input  logic        link_cancel,
  input  logic [31:0] link_read_data,
  output logic        list_valid,
  output logic        list_urgent,
  output logic        list_write,
  output logic [7:0]  list_address,
  output logic [31:0] list_write_data
);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  import rru_pkg::*;

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][7:0]   slots;
  logic [INDEX_BITS-1:0]   head;
  logic [INDEX_BITS-1:0]   tail;
  logic [INDEX_BITS:0]     level;

  logic [8:0]              fresh_address;
  logic                    fresh_done;
  logic [7:0]              list_head;
  logic [6:0]              list_nodes;
  logic                    pop_pending;

  logic                    return_accept;
  logic                    push_plain;
  logic                    push;
  logic                    pop;
  logic                    fresh;
  logic                    push_done;
  logic                    pop_done;
  // the reserved byte of a node is never read
  /* verilator lint_off UNUSEDSIGNAL */
  link_free_t              node_read;
  /* verilator lint_on UNUSEDSIGNAL */
  link_free_t              node_write;
  logic [3:0][7:0]         items;
  logic [2:0]              item_count;
  logic [INDEX_BITS:0]     level_base;
  logic [INDEX_BITS-1:0]   head_base;
  logic                    push_pending;

  // the depth is a power of two and never exceeded, so its top bit alone means full
  assign full = level[INDEX_BITS];
  assign fresh_done = fresh_address[8];
  assign node_read = link_read_data;

  // decisions, all from registers except the cancel
  assign return_accept = return_valid & !full;
  assign list_urgent = return_valid & full;
  assign push_plain = level >= (INDEX_BITS + 1)'(PUSH_LEVEL) & !link_busy
                      & !pop_pending & !push_pending;
  assign push = push_plain | list_urgent;
  assign pop = fresh_done & list_nodes != '0 & !pop_pending & !push_pending & !link_busy
               & level <= (INDEX_BITS + 1)'(POP_LEVEL);
  assign fresh = !fresh_done & level <= (INDEX_BITS + 1)'(PUSH_LEVEL - 2);
  assign refill_ready = level != '0 & !push;
  assign nearly_full = level >= (INDEX_BITS + 1)'(DEPTH - 1);
  assign list_low = fresh_done & list_nodes < 7'(LOW_NODES);

  // an urgent push comes with a paused chase, so only a plain one is cancelled
  assign push_done = push & !link_cancel;
  assign pop_done = pop & !link_cancel;

  // link operation
  always_comb begin
    node_write = '0;
    node_write.next_node = list_head;
    node_write.spare_first = slots[head + INDEX_BITS'(1)];
    node_write.spare_second = slots[head + INDEX_BITS'(2)];
  end

  assign list_valid = push | pop;
  assign list_write = push;
  assign list_address = push ? slots[head] : list_head;
  assign list_write_data = node_write;
  assign refill_address = slots[head];

  // slots entering the pool: a returned slot first, then a popped node or a fresh slot
  always_comb begin
    items = '0;
    item_count = '0;
    if (return_accept) begin
      items[0] = return_address;
      item_count = 3'd1;
    end
    if (pop_pending) begin
      items[item_count] = list_head;
      items[item_count + 3'd1] = node_read.spare_first;
      items[item_count + 3'd2] = node_read.spare_second;
      item_count = item_count + 3'd3;
    end else if (fresh) begin
      items[item_count] = fresh_address[7:0];
      item_count = item_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < item_count) begin
        slots[tail + INDEX_BITS'(k)] <= items[k];
      end
    end
  end

  // pool pointers, with the late cancel in the last mux
  assign level_base = level + (INDEX_BITS + 1)'(item_count) - (INDEX_BITS + 1)'(refill_take);
  assign head_base = head + INDEX_BITS'(refill_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      level <= '0;
      fresh_address <= '0;
      pop_pending <= 1'b0;
      push_pending <= 1'b0;
    end else begin
      head <= push_done ? head + INDEX_BITS'(3) : head_base;
      tail <= tail + INDEX_BITS'(item_count);
      level <= push_done ? level_base - (INDEX_BITS + 1)'(3) : level_base;
      fresh_address <= fresh_address + 9'(fresh);
      pop_pending <= pop_done;
      push_pending <= push_done;
    end
  end

  // the node count follows a cycle late, off the cancel path, and no pop or
  // push is issued in the cycle after either, so nothing reads it early
  always_ff @(posedge clk) begin
    if (reset) begin
      list_nodes <= '0;
    end else if (push_pending) begin
      list_nodes <= list_nodes + 7'd1;
    end else if (pop_pending) begin
      list_nodes <= list_nodes - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_done) begin
      list_head <= slots[head];
    end else if (pop_pending) begin
      list_head <= node_read.next_node;
    end
  end

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    level <= (INDEX_BITS + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    (INDEX_BITS + 2)'(level) + (INDEX_BITS + 2)'(item_count) <= (INDEX_BITS + 2)'(DEPTH)
    + (INDEX_BITS + 2)'(refill_take) + (push_done ? (INDEX_BITS + 2)'(3) : '0));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    push |-> item_count <= 3'd1 && !refill_take);
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    refill_take |-> refill_ready);
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    list_urgent |-> !link_cancel && !push_pending && !pop_pending);

  // a returned slot is not already waiting in the pool
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    return_accept |-> !pool_holds(return_address, slots, head, level));

  // every value is passed in, so that the assertion samples it
  function automatic logic pool_holds(input logic [7:0] address, input logic [DEPTH-1:0][7:0] pool,
                                      input logic [INDEX_BITS-1:0] first,
                                      input logic [INDEX_BITS:0] count);
    pool_holds = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (INDEX_BITS'(k) < count[INDEX_BITS-1:0] || count[INDEX_BITS]) begin
        if (pool[first + INDEX_BITS'(k)] == address) begin
          pool_holds = 1'b1;
        end
      end
    end
  endfunction

endmodule
