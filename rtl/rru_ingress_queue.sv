module rru_ingress_queue
  import rru_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,

  output logic             queue_room,
  input  logic             entry_fill,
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

  localparam int REPORT_DEPTH = 4;

  typedef enum logic [1:0] {
    ENTRY_FREE    = 2'd0,
    ENTRY_WAITING = 2'd1,
    ENTRY_FLIGHT  = 2'd2
  } entry_state_t;

  entry_state_t  entry_state [4];
  entry_t        entries [4];
  logic [3:0]    free;
  logic [3:0]    first_free;
  logic [3:0]    flight;
  logic [3:0]    granted;
  logic [3:0]    answered;
  logic [3:0]    written;
  logic [3:0]    outstanding;

  report_t       report_store [REPORT_DEPTH];
  logic [3:0]    report_mask [REPORT_DEPTH];
  logic [2:0]    report_head;
  logic [2:0]    report_tail;
  logic [2:0]    report_count;
  logic          report_clear;
  logic          report_take;
  logic          report_load;

  // entry states
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      free[e] = entry_state[e] == ENTRY_FREE;
      queue_valid[e] = entry_state[e] == ENTRY_WAITING;
      flight[e] = entry_state[e] == ENTRY_FLIGHT;
      granted[e] = grant && grant_entry == 2'(e);
      answered[e] = result_valid && result_entry == 2'(e);
      written[e] = answered[e] && result_ok;
      queue_bank[e] = entries[e].slot[10:8];
    end
    first_free = free & ~(free - 4'd1);
  end

  // room for the cell now deciding, after the one being queued
  assign queue_room = entry_fill ? (free & ~first_free) != 4'd0 : free != 4'd0;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (core_reset) begin
        entry_state[e] <= ENTRY_FREE;
      end else begin
        case (entry_state[e])
          ENTRY_FREE: begin
            if (entry_fill && first_free[e]) begin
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
      if (entry_fill && first_free[e]) begin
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
    if (entry_fill) begin
      outstanding = outstanding | first_free;
    end
  end

  assign report_count = report_tail - report_head;
  assign report_room = 4'(report_count) + 4'(report_push) < 4'(REPORT_DEPTH);
  assign report_clear = report_count != 3'd0 && (report_mask[report_head[1:0]] & ~written) == 4'd0;
  assign report_take = !report_valid || report_ready;
  assign report_load = report_clear && report_take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_head <= '0;
      report_tail <= '0;
      report_valid <= 1'b0;
    end else begin
      report_head <= report_head + 3'(report_load);
      report_tail <= report_tail + 3'(report_push);
      if (report_take) begin
        report_valid <= report_clear;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < REPORT_DEPTH; j++) begin
      if (report_push && report_tail[1:0] == 2'(j)) begin
        report_store[j] <= report_data;
        report_mask[j] <= outstanding;
      end else begin
        report_mask[j] <= report_mask[j] & ~written;
      end
    end
    if (report_take) begin
      report <= report_store[report_head[1:0]];
    end
  end

  grant_waiting: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !grant || queue_valid[grant_entry]);

  result_in_flight: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !result_valid || flight[result_entry]);

  fill_free: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !entry_fill || free != 4'd0);

  report_no_overflow: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !report_push || report_count != 3'(REPORT_DEPTH));

endmodule
