module rru_ingress_queue
  import rru_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  output logic             queue_room,
  input  logic             entry_claim,
  input  logic [2:0]       entry_bank,
  input  logic             entry_fill,
  input  entry_t           entry_data,

  output logic             report_room,
  input  logic             report_push,
  input  report_t          report_data,
  input  logic             report_data_stale,
  input  stamp_step_t      stamp_now,

  output logic [QUEUE_DEPTH-1:0] queue_valid,
  output logic [QUEUE_DEPTH-1:0][2:0] queue_bank,
  input  logic             grant,
  input  logic [QUEUE_BITS-1:0] grant_entry,
  output entry_t           grant_data,
  input  logic [1:0][QUEUE_BITS-1:0] option_entry,
  output entry_t [1:0]     option_data,
  input  logic [QUEUE_BITS-1:0] data_entry,
  output logic [DATA_BITS-1:0] data_word,
  input  logic             result_valid,
  input  logic             result_ok,
  input  logic [QUEUE_BITS-1:0] result_entry,

  output logic             report_valid,
  input  logic             report_ready,
  output report_t          report,
  output logic             report_stale,
  output logic             reports_busy,
  output stamp_t           reports_stamp,
  output logic             reports_stale
);

  localparam int REPORT_DEPTH = 16;
  localparam int REPORT_BITS = $clog2(REPORT_DEPTH);

  entry_t        entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [QUEUE_DEPTH-1:0] flight;
  logic [QUEUE_DEPTH-1:0] free;
  logic [QUEUE_DEPTH-1:0] open;
  logic [QUEUE_DEPTH-1:0] first_open;
  logic [QUEUE_DEPTH-1:0] claiming;
  logic [QUEUE_DEPTH-1:0] filling;
  logic [QUEUE_BITS-1:0] fill_entry;
  logic [QUEUE_DEPTH-1:0] granted;
  logic [QUEUE_DEPTH-1:0] answered;
  logic [QUEUE_DEPTH-1:0] written;
  logic [QUEUE_DEPTH-1:0] cancelled;
  logic [QUEUE_DEPTH-1:0] outstanding;

  report_t       report_store [REPORT_DEPTH];
  logic [QUEUE_DEPTH-1:0] report_mask [REPORT_DEPTH];
  logic [REPORT_DEPTH-1:0] storing;
  logic [REPORT_BITS:0] report_head;
  logic [REPORT_BITS:0] report_tail;
  logic [REPORT_BITS:0] report_count;
  logic          report_clear;
  logic          report_take;
  logic [REPORT_BITS:0] report_head_next;
  report_t       report_next;
  logic [REPORT_BITS:0] stored_stale;
  logic [REPORT_BITS:0] stored_stale_next;
  logic [REPORT_BITS:0] stored_stale_seen;
  logic [REPORT_BITS:0] stale_counted;
  logic          took;
  logic          scan_hit;
  logic          pushed_stale;

  // entry states
  // an entry is claimed as its cell leaves the decide stage and is shown to
  // the arbiter from then on, while its word is written a cycle later in
  // time for the earliest grant
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      free[e] = !waiting[e] && !flight[e];
      granted[e] = grant && grant_entry == QUEUE_BITS'(e);
      answered[e] = result_valid && result_entry == QUEUE_BITS'(e);
      written[e] = answered[e] && result_ok;
      cancelled[e] = answered[e] && !result_ok;
      filling[e] = entry_fill && fill_entry == QUEUE_BITS'(e);
    end
    open = free | written;
    first_open = open & ~(open - QUEUE_DEPTH'(1));
    claiming = entry_claim ? first_open : '0;
  end

  // an entry whose write is confirmed in this cycle can be claimed at once,
  // and one whose write is cancelled is offered again at once, decoded from
  // the buffer's result flops
  assign queue_room = open != '0;
  assign queue_valid = waiting | cancelled;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting <= '0;
      flight <= '0;
    end else begin
      waiting <= (waiting & ~granted) | claiming | (cancelled & ~granted);
      flight <= (flight & ~answered) | (waiting & granted);
    end
  end

  // bank and entry index are loaded whether or not the claim is made, so
  // the late claim only reaches the state flops
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (open[e]) begin
        queue_bank[e] <= entry_bank;
      end
      if (first_open[e]) begin
        fill_entry <= QUEUE_BITS'(e);
      end
    end
  end

  // The entry words keep hold muxes: each word's flops lie across the whole
  // die beside the cell buffer's banks, and a gate per word left those
  // branches the latest of the clock tree.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (filling[e]) begin
        entries[e] <= entry_data;
      end
    end
  end

  assign grant_data = entries[grant_entry];
  assign option_data[0] = entries[option_entry[0]];
  assign option_data[1] = entries[option_entry[1]];

  // the cell data of a granted entry is read in the next cycle, and the entry
  // keeps it until it is filled again, two cycles after its write is answered
  assign data_word = entries[data_entry].data;

  // reports
  // a report waits for every entry that was queued or in flight when it was
  // pushed, which covers all written cells of its packet
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      outstanding[e] = (waiting[e] || flight[e]) && !written[e];
    end
  end

  assign report_count = report_tail - report_head;

  // room is registered for the operation after the one now pushing, which
  // may itself push a report, so it keeps one entry more in hand
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_room <= 1'b1;
    end else begin
      report_room <= 32'(report_count) + 32'(report_push) + 2 <= REPORT_DEPTH;
    end
  end
  assign report_clear = report_count != '0
                        && (report_mask[report_head[REPORT_BITS-1:0]] & ~written) == '0;
  assign report_take = !report_valid || report_ready;

  // the head moves and the output loads on report_ready, which arrives late
  // from the reorder manager, so everything behind it is prepared from flops
  assign report_head_next = report_head + (REPORT_BITS + 1)'(report_clear);
  assign report_next = report_store[report_head[REPORT_BITS-1:0]];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_head <= '0;
      report_tail <= '0;
      report_valid <= 1'b0;
    end else begin
      report_tail <= report_tail + (REPORT_BITS + 1)'(report_push);
      if (report_take) begin
        report_head <= report_head_next;
        report_valid <= report_clear;
      end
    end
  end

  for (genvar j = 0; j < REPORT_DEPTH; j++) begin : gen_report
    logic    store_clk;
    report_t word;

    assign storing[j] = report_push && report_tail[REPORT_BITS-1:0] == REPORT_BITS'(j);

    rru_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (storing[j]),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word <= report_data;
    end

    assign report_store[j] = word;
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < REPORT_DEPTH; j++) begin
      if (storing[j]) begin
        report_mask[j] <= outstanding;
      end else begin
        report_mask[j] <= report_mask[j] & ~written;
      end
    end
    if (report_take) begin
      report <= report_next;
    end
  end

  // Stale reports, counted from the oldest stored one. One report is tested a
  // cycle, the first that is not yet counted, and a report pushed stale makes
  // every report ahead of it stale too. A report taken from the store leaves
  // the count a cycle later, since report_ready comes late.
  assign stale_counted = (took && stored_stale != '0) ? stored_stale - 1'b1 : stored_stale;
  assign scan_hit = stale_counted < report_count
                    && stamp_stale(report_store[REPORT_BITS'(report_head + stale_counted)].stamp, stamp_now);
  assign stored_stale_seen = stale_counted + (REPORT_BITS + 1)'(scan_hit);
  assign pushed_stale = report_push && report_data_stale;
  assign stored_stale_next = pushed_stale ? report_count + 1'b1 : stored_stale_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stored_stale <= '0;
      took <= 1'b0;
      report_stale <= 1'b0;
    end else begin
      stored_stale <= stored_stale_next;
      took <= report_take && report_clear;
      if (report_take) begin
        report_stale <= stored_stale_seen != '0 || pushed_stale;
      end else if (pushed_stale || stamp_stale(report.stamp, stamp_now)) begin
        report_stale <= 1'b1;
      end
    end
  end

  // oldest report not yet taken by the reorder manager
  assign reports_busy = report_valid || report_count != '0;
  assign reports_stamp = report_valid ? report.stamp : report_store[report_head[REPORT_BITS-1:0]].stamp;
  assign reports_stale = report_valid ? report_stale : stale_counted != '0;

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      checking <= 1'b1;
    end
  end

  grant_waiting: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !grant || queue_valid[grant_entry]);

  result_in_flight: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !result_valid || flight[result_entry]);

  claim_open: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !entry_claim || open != '0);

  // a word is written only into the entry claimed for it, before any grant
  fill_claimed: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !entry_fill || waiting[fill_entry]);

  stale_reports_stored: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    stale_counted <= report_count);

  report_no_overflow: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !report_push || 32'(report_count) != REPORT_DEPTH);

endmodule
