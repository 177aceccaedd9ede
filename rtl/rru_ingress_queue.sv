module rru_ingress_queue
  import rru_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,

  output logic             queue_room,
  input  logic             entry_fill,
  input  logic [2:0]       entry_bank,
  input  entry_t           entry_data,

  output logic             report_room,
  input  logic             report_push,
  input  report_t          report_data,

  output logic [3:0]       queue_valid,
  output logic [3:0][2:0]  queue_bank,
  input  logic             grant,
  input  logic [1:0]       grant_entry,
  output entry_t           grant_data,
  input  logic             result_valid,
  input  logic             result_ok,
  input  logic [1:0]       result_entry,

  output logic             report_valid,
  input  logic             report_ready,
  output report_t          report
);

  localparam int REPORT_DEPTH = 16;
  localparam int REPORT_BITS = $clog2(REPORT_DEPTH);

  typedef enum logic [1:0] {
    ENTRY_FREE    = 2'd0,
    ENTRY_WAITING = 2'd1,
    ENTRY_FLIGHT  = 2'd2
  } entry_state_t;

  entry_state_t  entry_state [4];
  entry_t        entries [4];
  logic [3:0]    free;
  logic [3:0]    first_free;
  logic [3:0]    free_next;
  logic [3:0]    filling;
  logic [3:0]    flight;
  logic [3:0]    granted;
  logic [3:0]    answered;
  logic [3:0]    written;
  logic [3:0]    cancelled;
  logic [3:0]    outstanding;

  report_t       report_store [REPORT_DEPTH];
  logic [3:0]    report_mask [REPORT_DEPTH];
  logic [REPORT_BITS:0] report_head;
  logic [REPORT_BITS:0] report_tail;
  logic [REPORT_BITS:0] report_count;
  logic          report_clear;
  logic          report_take;
  logic          report_load;

  // entry states
  // an entry is shown to the arbiter in the cycle it is filled, with the bank
  // from the state flops, and again in the cycle its write is cancelled, so
  // that the grant can follow in the next cycle when the word is stored
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      free[e] = entry_state[e] == ENTRY_FREE;
      flight[e] = entry_state[e] == ENTRY_FLIGHT;
      granted[e] = grant && grant_entry == 2'(e);
      answered[e] = result_valid && result_entry == 2'(e);
      written[e] = answered[e] && result_ok;
      cancelled[e] = answered[e] && !result_ok;
    end
    first_free = free & ~(free - 4'd1);
    filling = entry_fill ? first_free : 4'd0;
    for (int e = 0; e < 4; e++) begin
      queue_valid[e] = entry_state[e] == ENTRY_WAITING || filling[e] || cancelled[e];
      queue_bank[e] = filling[e] ? entry_bank : entries[e].slot[10:8];
    end
  end

  // room for the cell now deciding, after the one being queued, counting
  // the entries whose write is confirmed in this cycle
  assign free_next = (free & ~filling) | written;
  assign queue_room = free_next != 4'd0;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (core_reset) begin
        entry_state[e] <= ENTRY_FREE;
      end else begin
        case (entry_state[e])
          ENTRY_FREE: begin
            if (filling[e]) begin
              entry_state[e] <= ENTRY_WAITING;
            end
          end
          ENTRY_WAITING: begin
            if (granted[e]) begin
              entry_state[e] <= ENTRY_FLIGHT;
            end
          end
          default: begin
            if (answered[e]) begin
              entry_state[e] <= result_ok ? ENTRY_FREE : ENTRY_WAITING;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (filling[e]) begin
        entries[e] <= entry_data;
      end
    end
  end

  assign grant_data = entries[grant_entry];

  // reports
  // a report waits for every entry that was queued or in flight when it was
  // pushed, which covers all written cells of its packet
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      outstanding[e] = (queue_valid[e] || flight[e]) && !written[e];
    end
  end

  assign report_count = report_tail - report_head;
  assign report_room = 32'(report_count) + 32'(report_push) < REPORT_DEPTH;
  assign report_clear = report_count != '0
                        && (report_mask[report_head[REPORT_BITS-1:0]] & ~written) == 4'd0;
  assign report_take = !report_valid || report_ready;
  assign report_load = report_clear && report_take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_head <= '0;
      report_tail <= '0;
      report_valid <= 1'b0;
    end else begin
      report_head <= report_head + (REPORT_BITS + 1)'(report_load);
      report_tail <= report_tail + (REPORT_BITS + 1)'(report_push);
      if (report_take) begin
        report_valid <= report_clear;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < REPORT_DEPTH; j++) begin
      if (report_push && report_tail[REPORT_BITS-1:0] == REPORT_BITS'(j)) begin
        report_store[j] <= report_data;
        report_mask[j] <= outstanding;
      end else begin
        report_mask[j] <= report_mask[j] & ~written;
      end
    end
    if (report_take) begin
      report <= report_store[report_head[REPORT_BITS-1:0]];
    end
  end

  grant_waiting: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !grant || queue_valid[grant_entry]);

  result_in_flight: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !result_valid || flight[result_entry]);

  fill_free: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !entry_fill || free != 4'd0);

  report_no_overflow: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !report_push || 32'(report_count) != REPORT_DEPTH);

endmodule
