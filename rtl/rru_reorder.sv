module rru_reorder #(
  parameter int PLANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [23:0]                   timeout,
  input  logic                          timeout_tick,
  input  logic [PLANES-1:0]             report_valid,
  output logic [PLANES-1:0]             report_ready,
  input  rru_pkg::report_t [PLANES-1:0] report,
  output logic                          kill_valid,
  output logic [4:0]                    kill_source,
  output logic [15:0]                   kill_sequence,
  input  logic [PLANES-1:0]             kill_ready,
  output logic                          release_valid,
  input  logic                          release_ready,
  output rru_pkg::release_t             release_packet,
  output logic                          event_drop_window,
  output logic                          event_timeout_skip
);

  import rru_pkg::*;

  localparam int OUTPUT_DEPTH = 10;
  localparam int STORE_DEPTH = 6;

  // descriptor as kept in a window macro
  typedef struct packed {
    slot_t      head;
    logic [7:0] cells_minus_one;
    logic [5:0] last_bytes;
    logic [1:0] plane;
  } stored_t;

  // per-source state
  logic [SOURCES-1:0] source_request;
  logic [SOURCES-1:0] source_head_complete;
  logic [SOURCES-1:0] source_timeout;
  logic [SOURCES-1:0] source_hold_next;
  logic [SOURCES-1:0] source_release_now;
  logic [SOURCES-1:0] source_store;
  logic [SOURCES-1:0] source_discard;
  logic [15:0]        source_expected [SOURCES];
  logic [SOURCES-1:0] report_here;
  logic [SOURCES-1:0] in_flight;
  logic [SOURCES-1:0] grant;

  // timer base
  logic [23:0] now;
  logic [23:0] timeout_copy;
  logic [23:0] deadline_start;
  logic        timer_enable;
  logic        tick;

  // acceptance
  logic              holding;
  logic [PLANES-1:0] blocked;
  logic [PLANES-1:0] plane_request;
  logic [PLANES-1:0] plane_grant;
  logic              accept;
  report_t           accepted;
  logic [1:0]        accepted_plane;
  logic [SOURCES-1:0] accepted_onehot;
  logic [11:0]        accepted_upper_less;
  logic [15:0]        accepted_next;

  // report stage
  logic               r_valid;
  report_t            r_report;
  logic [1:0]         r_plane;
  logic [SOURCES-1:0] r_onehot;
  logic [11:0]        r_upper_less;
  logic               r_complete;
  logic [15:0]        r_next;
  logic               r_release;
  logic               r_chase;
  logic               r_produce;
  logic               r_store;
  release_t           r_item;
  stored_t            r_stored;

  // release stage and read pipeline
  logic               s1_release;
  logic               s1_timeout;
  logic               s2_valid;
  logic [SOURCES-1:0] s2_onehot;
  logic [SOURCES-1:0] s2_flight;
  logic [4:0]         s2_source;
  logic [15:0]        s2_expected;
  logic [15:0]        s2_sequence;
  logic [3:0]         s2_low;
  logic [3:0]         s2_sequence_low;
  logic        s3_valid;
  logic        s3_bypass;
  logic        s3_bank;
  stored_t     s3_data;
  logic [4:0]  s3_source;
  logic [15:0] s3_sequence;
  stored_t     s3_entry;
  release_t    s3_item;

  // window macros
  logic [1:0] store_offer;
  logic [1:0] store_valid;
  logic [1:0] store_room;
  logic [1:0] lookup_valid;
  logic [1:0] bypass;
  stored_t    bypass_data [2];
  stored_t    read_data [2];

  // output queue
  logic       room;
  logic       report_room;
  logic [3:0] output_count;
  logic [3:0] output_claimed;
  logic [1:0] late_claims;
  logic [2:0] room_for;
  logic [2:0] report_room_for;
  logic       kill_pending;
  logic       kill_done;
  logic [PLANES-1:0] kill_seen;

  // timer base and tick
  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
      timer_enable <= 1'b0;
      tick <= 1'b0;
    end else begin
      now <= now + 24'd1;
      timer_enable <= timeout_copy != '0;
      tick <= timeout_tick;
    end
  end

  always_ff @(posedge clk) begin
    timeout_copy <= timeout;
    deadline_start <= now + timeout_copy + 24'd1;
  end

  // every report waits while any source drains, because drains are rare and
  // a check per source would put a 32-way lookup on the late report bus
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
    end else begin
      holding <= source_hold_next != '0;
    end
  end

  // one report a cycle, lowest plane first among reports of one source
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        blocked[p] = blocked[p] || (report_valid[q] && report[q].source == report[p].source);
      end
      plane_request[p] = report_valid[p]
                      && !blocked[p]
                      && !holding
                      && report_room
                      && (report[p].kind != REPORT_COMPLETE || store_room[report[p].sequence_number[0]]);
    end
  end

  rru_reorder_arbiter #(
    .WIDTH(PLANES)
  ) u_plane_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(plane_request),
    .grant  (plane_grant)
  );

  assign report_ready = plane_grant;
  assign accept = plane_grant != '0;

  // the sums are taken from the held plane reports ahead of the grant
  always_comb begin
    accepted = '0;
    accepted_plane = '0;
    accepted_onehot = '0;
    accepted_upper_less = '0;
    accepted_next = '0;
    for (int p = 0; p < PLANES; p++) begin
      accepted = accepted | (plane_grant[p] ? report[p] : '0);
      accepted_plane = accepted_plane | (plane_grant[p] ? 2'(p) : 2'd0);
      accepted_onehot = accepted_onehot | (plane_grant[p] ? SOURCES'(1) << report[p].source : '0);
      accepted_upper_less = accepted_upper_less | (plane_grant[p] ? report[p].sequence_number[15:4] - 12'd1 : '0);
      accepted_next = accepted_next | (plane_grant[p] ? report[p].sequence_number + 16'd1 : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= accept;
    end
  end

  // loaded every cycle, because the grant is too late for an enable and
  // the mux gives zeros without one
  always_ff @(posedge clk) begin
    r_report <= accepted;
    r_plane <= accepted_plane;
    r_onehot <= accepted_onehot;
    r_upper_less <= accepted_upper_less;
    r_next <= accepted_next;
  end

  // report stage
  assign r_complete = r_report.kind == REPORT_COMPLETE;
  assign report_here = r_onehot;

  // report stage outcomes
  assign r_release = source_release_now != '0;
  assign r_chase = r_valid && (r_report.kind == REPORT_DISCARD || source_discard != '0);
  assign r_produce = r_release || r_chase;
  assign r_store = source_store != '0;

  assign r_item.discard = !r_release;
  assign r_item.source = r_report.source;
  assign r_item.sequence_number = r_report.sequence_number;
  assign r_item.head = r_report.head;
  assign r_item.cells_minus_one = r_report.cells_minus_one;
  assign r_item.last_bytes = r_report.last_bytes;
  assign r_item.plane = r_plane;

  assign r_stored.head = r_report.head;
  assign r_stored.cells_minus_one = r_report.cells_minus_one;
  assign r_stored.last_bytes = r_report.last_bytes;
  assign r_stored.plane = r_plane;

  assign store_offer[0] = r_valid && r_complete && !r_report.sequence_number[0];
  assign store_offer[1] = r_valid && r_complete && r_report.sequence_number[0];
  assign store_valid[0] = r_store && !r_report.sequence_number[0];
  assign store_valid[1] = r_store && r_report.sequence_number[0];

  // sources
  assign in_flight = s2_flight;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    rru_reorder_source u_source (
      .clk             (clk),
      .reset           (reset),
      .report_here     (report_here[s]),
      .report_complete (r_complete),
      .report_sequence (r_report.sequence_number),
      .report_upper_less(r_upper_less),
      .report_next     (r_next),
      .in_flight       (in_flight[s]),
      .accepting       (accepted_onehot[s]),
      .grant           (grant[s]),
      .room            (room),
      .tick            (tick),
      .timer_enable    (timer_enable),
      .kill_busy       (kill_valid || kill_pending),
      .now             (now),
      .deadline_start  (deadline_start),
      .request         (source_request[s]),
      .head_complete   (source_head_complete[s]),
      .timeout         (source_timeout[s]),
      .hold_next       (source_hold_next[s]),
      .release_now     (source_release_now[s]),
      .store           (source_store[s]),
      .discard         (source_discard[s]),
      .expected        (source_expected[s])
    );
  end

  // release stage, round robin over sources
  rru_reorder_arbiter #(
    .WIDTH(SOURCES)
  ) u_source_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(source_request),
    .grant  (grant)
  );

  assign s1_release = (grant & source_head_complete) != '0;
  assign s1_timeout = (grant & source_timeout) != '0;

  // only the grant is registered, and the granted sequence is rebuilt a
  // cycle later from the expected sequence, which has moved on by one
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      kill_pending <= 1'b0;
    end else begin
      s2_valid <= s1_release;
      s3_valid <= s2_valid;
      kill_pending <= s1_timeout;
    end
  end

  // in_flight has its own copy, to keep the wide s2_valid fan-out off the
  // report-stage decisions
  always_ff @(posedge clk) begin
    s2_onehot <= grant;
    s2_flight <= grant & source_head_complete;
  end

  always_comb begin
    s2_source = '0;
    s2_expected = '0;
    for (int s = 0; s < SOURCES; s++) begin
      s2_source = s2_source | (s2_onehot[s] ? 5'(s) : 5'd0);
      s2_expected = s2_expected | (s2_onehot[s] ? source_expected[s] : '0);
    end
  end

  assign s2_sequence = s2_expected - 16'd1;

  // the window address takes only the low bits, to keep the full
  // subtraction off the macro and bypass paths
  always_comb begin
    s2_low = '0;
    for (int s = 0; s < SOURCES; s++) begin
      s2_low = s2_low | (s2_onehot[s] ? source_expected[s][3:0] : 4'd0);
    end
  end

  assign s2_sequence_low = s2_low - 4'd1;

  assign lookup_valid[0] = s2_valid && !s2_sequence_low[0];
  assign lookup_valid[1] = s2_valid && s2_sequence_low[0];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    rru_reorder_bank #(
      .DEPTH(STORE_DEPTH)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .store_offer   (store_offer[b]),
      .store_valid   (store_valid[b]),
      .store_address ({r_report.source, r_report.sequence_number[3:1]}),
      .store_data    (r_stored),
      .store_room    (store_room[b]),
      .lookup_valid  (lookup_valid[b]),
      .lookup_address({s2_source, s2_sequence_low[3:1]}),
      .bypass        (bypass[b]),
      .bypass_data   (bypass_data[b]),
      .read_data     (read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_sequence_low[0];
    s3_bypass <= bypass[s2_sequence_low[0]];
    s3_data <= bypass_data[s2_sequence_low[0]];
    s3_source <= s2_source;
    s3_sequence <= s2_sequence;
  end

  assign s3_entry = s3_bypass ? s3_data : read_data[s3_bank];
  assign s3_item.discard = 1'b0;
  assign s3_item.source = s3_source;
  assign s3_item.sequence_number = s3_sequence;
  assign s3_item.head = s3_entry.head;
  assign s3_item.cells_minus_one = s3_entry.cells_minus_one;
  assign s3_item.last_bytes = s3_entry.last_bytes;
  assign s3_item.plane = s3_entry.plane;

  // a window release is older than a report-stage release of the same
  // cycle, so it goes first
  rru_reorder_output #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_output (
    .clk           (clk),
    .reset         (reset),
    .older_valid   (s3_valid),
    .older         (s3_item),
    .newer_offer   (r_valid),
    .newer_valid   (r_produce),
    .newer         (r_item),
    .count         (output_count),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_packet(release_packet)
  );

  // releases leave one entry free for a discard chase, so reports keep
  // flowing when the queue fills. The claim count ignores this cycle's pop
  // and takes the report stage as producing, so it comes from registers
  // alone and the late grants only pick among its thresholds.
  assign output_claimed = output_count + 4'(s3_valid) + 4'(s2_valid) + 4'(r_valid);
  assign late_claims = 2'(s1_release) + 2'(accept);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      room_for[k] = output_claimed + 4'(k) <= 4'(OUTPUT_DEPTH - 2);
      report_room_for[k] = output_claimed + 4'(k) <= 4'(OUTPUT_DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b1;
      report_room <= 1'b1;
    end else begin
      room <= room_for[late_claims];
      report_room <= report_room_for[late_claims];
    end
  end

  // kill, held until every plane has taken it
  assign kill_done = (kill_seen | kill_ready) == '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_valid <= 1'b0;
    end else if (kill_pending) begin
      kill_valid <= 1'b1;
    end else if (kill_valid && kill_done) begin
      kill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kill_pending) begin
      kill_seen <= '0;
      kill_source <= s2_source;
      kill_sequence <= s2_sequence;
    end else if (kill_valid) begin
      kill_seen <= kill_seen | kill_ready;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_drop_window <= 1'b0;
      event_timeout_skip <= 1'b0;
    end else begin
      event_drop_window <= source_discard != '0;
      event_timeout_skip <= s1_timeout;
    end
  end

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  report_kind_known: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) r_valid |-> r_report.kind != 2'd3);
  one_outcome: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    $onehot0({r_release, source_discard != '0, r_store}));
  outcome_for_own_report: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    ((source_release_now | source_store | source_discard) & ~report_here) == '0);
  kill_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    kill_valid && !kill_done |=> kill_valid && $stable({kill_source, kill_sequence}));
  no_timeout_while_killing: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) s1_timeout |-> !kill_valid && !kill_pending);
  one_grant_kind: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !(s1_release && s1_timeout));

endmodule
