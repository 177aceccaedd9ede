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
  input  logic [PLANES-1:0]             report_stale,
  input  logic [PLANES-1:0]             path_busy,
  input  logic [PLANES-1:0]             path_unread,
  input  rru_pkg::stamp_t [PLANES-1:0]  path_stamp,
  input  logic [PLANES-1:0]             path_stale,
  input  rru_pkg::stamp_step_t          stamp_now,
  output logic                          kill_valid,
  output logic [4:0]                    kill_source,
  output logic [15:0]                   kill_sequence,
  input  logic [PLANES-1:0]             kill_ready,
  output logic                          release_valid,
  input  logic                          release_ready,
  output rru_pkg::release_t             release_packet,
  input  logic                          egress_discard,
  output logic [1:0]                    event_drop_window,
  output logic                          event_timeout_skip,
  output logic [PLANES-1:0]             event_hold_full
);

  import rru_pkg::*;

  localparam int OUTPUT_DEPTH = 15;
  localparam int DISCARD_DEPTH = 12;
  localparam int HOLD_DEPTH = 8 * PLANES;
  localparam int LANES = PLANES > 1 ? 2 : 1;
  localparam int STORE_DEPTH = 12;
  localparam int PLANE_BITS = PLANES > 1 ? $clog2(PLANES) : 1;
  localparam int PLANE_PAIRS = PLANES > 1 ? PLANES * (PLANES - 1) / 2 : 1;

  // pairs of planes q < p, numbered row by row
  function automatic int tie_pair(int q, int p);
    return q * (2 * PLANES - q - 1) / 2 + p - q - 1;
  endfunction

  // q comes before p in a tie, where a pair's bit is set while its higher plane goes first
  function automatic logic tie_ahead(int q, int p, logic [PLANE_PAIRS-1:0] turn);
    if (q < p) begin
      return !turn[tie_pair(q, p)];
    end
    return q > p && turn[tie_pair(p, q)];
  endfunction

  function automatic logic [PLANE_BITS-1:0] next_plane(logic [PLANE_BITS-1:0] plane);
    return PLANE_BITS'((int'(plane) + 1) % PLANES);
  endfunction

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
  logic [SOURCES-1:0] source_crowded;
  logic [PLANES-1:0]  head_crowded;
  logic [2:0]         release_gap;
  logic               releasing;
  logic               jump;
  logic               jump_pass;
  logic [PLANE_BITS-1:0] jump_turn;
  logic [PLANE_BITS-1:0] jump_plane;
  logic [4:0]         jump_source;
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

  // acceptance, in up to two lanes
  logic              holding;
  logic [PLANES-1:0] blocked;
  logic [PLANES-1:0][PLANES-1:0] ahead;
  logic [PLANES-1:0][PLANES-1:0] report_older;
  logic [PLANE_PAIRS-1:0] tie_turn;
  logic [PLANES-1:0] tie_taken;
  logic [PLANES-1:0] plane_request;
  logic [PLANES-1:0] plane_second;
  logic [PLANES-1:0] plane_grant;
  logic [PLANES-1:0] first_grant;
  logic [PLANES-1:0] second_grant;
  logic [LANES-1:0][PLANES-1:0] lane_grant;
  logic [1:0]        accept_count;
  report_t            accepted [LANES];
  logic [1:0]         accepted_plane [LANES];
  logic [SOURCES-1:0] accepted_onehot [LANES];
  logic [11:0]        accepted_upper_less [LANES];
  logic [11:0]        accepted_upper_less_two [LANES];
  logic [15:0]        accepted_next [LANES];
  logic [SOURCES-1:0] accepting;

  // report stage
  logic [LANES-1:0]   r_valid;
  report_t            r_report [LANES];
  logic [1:0]         r_plane [LANES];
  logic [SOURCES-1:0] r_onehot [LANES];
  logic [11:0]        r_upper_less [LANES];
  logic [11:0]        r_upper_less_two [LANES];
  logic [LANES-1:0]   r_injected;
  logic [LANES-1:0]   r_older;
  logic [LANES-1:0]   r_stale;
  logic [PLANES-1:0]  head_older;
  logic               inject_older;
  logic [LANES-1:0]   accepted_older;
  logic [LANES-1:0]   r_older_elsewhere;
  logic [PLANES-1:0]  head_older_elsewhere;
  logic               inject_older_elsewhere;
  logic [LANES-1:0]   accepted_older_elsewhere;
  logic [LANES-1:0]   accepted_stale;
  logic [LANES-1:0]   r_hold;
  logic [15:0]        r_next [LANES];
  logic [LANES-1:0]   r_complete;
  logic [LANES-1:0]   r_release;
  logic [LANES-1:0]   r_discard;
  logic [LANES-1:0]   r_chase;
  logic [LANES-1:0]   r_produce;
  logic [LANES-1:0]   r_store;
  release_t           r_item [LANES];
  stored_t            r_stored [LANES];
  logic [SOURCES-1:0] source_lane;
  logic [SOURCES-1:0] source_complete;
  logic [15:0]        source_sequence [SOURCES];
  logic [11:0]        source_upper_less [SOURCES];
  logic [11:0]        source_upper_less_two [SOURCES];
  logic [SOURCES-1:0] source_older;
  logic [SOURCES-1:0] source_older_elsewhere;
  logic [SOURCES-1:0] source_hold;
  logic [SOURCES-1:0] source_head_empty;
  logic [15:0]        source_next [SOURCES];
  logic [1:0][LANES-1:0] store_lane;

  // second lane, written into the output queue a cycle later
  logic               d_valid;
  release_t           d_item;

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
  logic [1:0][1:0] store_offer;
  logic [1:0][1:0] store_valid;
  logic [1:0][1:0][7:0]  store_address;
  logic [1:0][1:0][26:0] store_data;
  logic [1:0] store_room;
  logic [1:0] store_pair;
  logic [1:0] store_waiting;
  logic [1:0][1:0] store_shut;
  logic [1:0] write_first;
  logic [1:0] lookup_valid;
  logic [1:0] bypass;
  stored_t    bypass_data [2];
  stored_t    read_data [2];

  // hold storage, one per plane
  logic [PLANES-1:0] hold_push;
  logic [PLANES-1:0] hold_pop;
  logic [PLANES-1:0] hold_room;
  logic [PLANES-1:0] hold_valid;
  report_t [PLANES-1:0] hold_head;
  logic [PLANES-1:0] hold_head_stale;
  logic [PLANES-1:0] hold_stale;
  logic [PLANES-1:0][PLANES-1:0] hold_waits;
  logic [PLANES-1:0] hold_older;
  logic              holds_empty;
  logic [PLANES-1:0] hold_in_window;
  logic [PLANES-1:0] hold_ready;
  logic [PLANES-1:0] inject_pending;
  logic [PLANES-1:0][2:0] inject_recent;
  logic [PLANES-1:0] hold_pending;
  report_t [PLANES-1:0] hold_pending_report;
  logic [PLANES-1:0] hold_pending_stale;
  logic [PLANES-1:0] head_of_hold;
  logic [PLANES-1:0] inject_ok;
  logic              inject;
  logic [PLANE_BITS-1:0] inject_plane;
  logic [PLANE_BITS-1:0] inject_turn;
  report_t           inject_report;

  // output queue
  logic       room;
  logic       report_room;
  logic       report_room_two;
  logic [3:0] output_held;
  logic       output_newer;
  logic [2:0] output_pending;
  logic [1:0] late_claims;
  logic [9:0] room_at;
  logic [9:0] report_room_at;
  logic [3:0] room_for;
  logic [3:0] report_room_for;
  logic [3:0] discards_held;
  logic       discard_newer;
  logic [2:0] discard_pending;
  logic [4:0] discard_room_at [7];
  logic       discard_room;
  logic       discard_room_low;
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

  // Up to two reports a cycle from different planes. Among head reports of one
  // source the older stamp goes first, so a plane that has fallen behind the
  // others catches up at the source's spare rate instead of keeping its lag.
  // The stamps are compared a cycle ahead, off the grant path, so the order
  // follows the heads a cycle late, which only lets a plane that has caught up
  // go first once more. A head that was not valid then, or that is the same
  // plane, compares as not older, and its stamp, which reset leaves unknown,
  // is never read. Between reports of the same fab cycle, or two stale
  // ones, the tie turn orders the planes, and a plane whose report is taken in
  // a tie goes behind every other plane, so a waiting report is passed by at
  // most PLANES - 1 reports of its source that are not older, whichever planes
  // the source leaves idle. A report set aside for arrival order leaves its
  // plane, so it never holds the turn. A report of a crowded window waits
  // until the window is released, which its flag, read from registers alone,
  // allows. It waits only while releases go on: with the egress held back for
  // 7 cycles, reports flow and a full window drops them, so that the planes
  // never stop for the egress. A plane whose hold storage is short of room
  // takes no report, and its head then gives way in a tie, since the hold may
  // be waiting for the other plane's head to move.
  always_ff @(posedge clk) begin
    if (reset) begin
      report_older <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        for (int q = 0; q < PLANES; q++) begin
          report_older[q][p] <= q != p && report_valid[q] && report_valid[p]
                                && stamp_older(report[q].stamp, report_stale[q], report[p].stamp, report_stale[p]);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int q = 0; q < PLANES; q++) begin
        ahead[q][p] = report[q].source == report[p].source
                      && (report_older[q][p] || (!report_older[p][q] && tie_ahead(q, p, tie_turn)));
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < PLANES; q++) begin
        blocked[p] = blocked[p] || (report_valid[q] && hold_room[q] && ahead[q][p]);
      end
      plane_request[p] = report_valid[p]
                      && !blocked[p]
                      && !holding
                      && hold_room[p]
                      && !head_of_hold[p]
                      && !(releasing && source_crowded[report[p].source])
                      && report_room
                      && (report[p].kind == REPORT_DISCARD ? discard_room_low : discard_room)
                      && (report[p].kind != REPORT_COMPLETE || store_room[report[p].sequence_number[0]]);
    end
  end

  // tie turn
  always_comb begin
    for (int q = 0; q < PLANES; q++) begin
      tie_taken[q] = 1'b0;
      for (int p = 0; p < PLANES; p++) begin
        if (p != q) begin
          tie_taken[q] = tie_taken[q] || (report_valid[p] && hold_room[p] && report[p].source == report[q].source);
        end
      end
      tie_taken[q] = tie_taken[q] && plane_grant[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tie_turn <= '0;
    end else begin
      for (int q = 0; q < PLANES; q++) begin
        for (int p = q + 1; p < PLANES; p++) begin
          if (tie_taken[q] != tie_taken[p]) begin
            tie_turn[tie_pair(q, p)] <= tie_taken[q];
          end
        end
      end
    end
  end

  // A head report of the same source as a hold's head that may be injected
  // waits, so that one source never has two reports in the report stage. The
  // test uses registers alone to keep it off the late grant path.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      head_of_hold[p] = 1'b0;
      for (int q = 0; q < PLANES; q++) begin
        head_of_hold[p] = head_of_hold[p]
                          || (hold_ready[q] && !inject_pending[q] && hold_head[q].source == report[p].source);
      end
    end
  end

  // waits for hold room
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      event_hold_full[p] = report_valid[p] && !hold_room[p];
    end
  end

  rru_reorder_arbiter #(
    .WIDTH(PLANES)
  ) u_plane_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(plane_request),
    .keep   (second_grant != '0),
    .jump   (1'b0),
    .jump_to('0),
    .grant  (first_grant)
  );

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      plane_second[p] = plane_request[p] && !first_grant[p] && report_room_two && !inject;
    end
    second_grant = '0;
    if (first_grant != '0) begin
      for (int p = PLANES - 1; p >= 0; p--) begin
        if (plane_second[p]) begin
          second_grant = '0;
          second_grant[p] = 1'b1;
        end
      end
    end
    if (LANES == 1) begin
      second_grant = '0;
    end
  end

  assign lane_grant[0] = first_grant;
  if (LANES > 1) begin : gen_second_lane
    assign lane_grant[1] = second_grant;
  end
  assign plane_grant = first_grant | second_grant;
  assign report_ready = plane_grant;
  assign accept_count = 2'(first_grant != '0) + 2'(second_grant != '0 || inject);

  // the sums are taken from the held plane reports ahead of the grant, and
  // the second lane takes the hold's report in a cycle that injects one
  always_comb begin
    accepting = '0;
    for (int l = 0; l < LANES; l++) begin
      accepted[l] = '0;
      accepted_plane[l] = '0;
      accepted_onehot[l] = '0;
      accepted_upper_less[l] = '0;
      accepted_upper_less_two[l] = '0;
      accepted_next[l] = '0;
      for (int p = 0; p < PLANES; p++) begin
        accepted[l] = accepted[l] | (lane_grant[l][p] ? report[p] : '0);
        accepted_plane[l] = accepted_plane[l] | (lane_grant[l][p] ? 2'(p) : 2'd0);
        accepted_onehot[l] = accepted_onehot[l] | (lane_grant[l][p] ? SOURCES'(1) << report[p].source : '0);
        accepted_upper_less[l] = accepted_upper_less[l]
                                 | (lane_grant[l][p] ? report[p].sequence_number[15:4] - 12'd1 : '0);
        accepted_upper_less_two[l] = accepted_upper_less_two[l]
                                     | (lane_grant[l][p] ? report[p].sequence_number[15:4] - 12'd2 : '0);
        accepted_next[l] = accepted_next[l] | (lane_grant[l][p] ? report[p].sequence_number + 16'd1 : '0);
      end
      if (l == LANES - 1 && LANES > 1 && inject) begin
        accepted[l] = accepted[l] | inject_report;
        accepted_plane[l] = accepted_plane[l] | 2'(inject_plane);
        accepted_onehot[l] = accepted_onehot[l] | SOURCES'(1) << inject_report.source;
        accepted_upper_less[l] = accepted_upper_less[l] | (inject_report.sequence_number[15:4] - 12'd1);
        accepted_upper_less_two[l] = accepted_upper_less_two[l] | (inject_report.sequence_number[15:4] - 12'd2);
        accepted_next[l] = accepted_next[l] | (inject_report.sequence_number + 16'd1);
      end
      accepting = accepting | accepted_onehot[l];
    end
  end

  // A report's arrival order is judged as it is granted, from registers, and
  // carried to the report stage. Paths only drain in the meantime, so the
  // answer stays on the safe side. A report now in the report stage may be
  // going to a hold, so it counts as older too. Reports held from a head
  // report's own plane, or in the report stage from it, left its path before
  // it and are older whatever their stamps. The answer for other planes alone
  // leaves out the report's own plane's hold and report stage.
  function automatic logic older_than(input stamp_t stamp, input logic stale, input int plane,
                                      input logic from_hold, input logic other_planes);
    logic found;
    found = 1'b0;
    for (int q = 0; q < PLANES; q++) begin
      if (q != plane) begin
        found = found || (path_busy[q] && (path_unread[q] || stamp_older(path_stamp[q], path_stale[q], stamp, stale)))
                      || (hold_valid[q] && stamp_older(hold_head[q].stamp, hold_stale[q], stamp, stale))
                      || (hold_pending[q] && stamp_older(hold_pending_report[q].stamp, hold_pending_stale[q], stamp, stale));
      end else if (!other_planes && !from_hold) begin
        found = found || hold_valid[q] || hold_pending[q];
      end else if (!other_planes) begin
        found = found || (hold_pending[q] && stamp_older(hold_pending_report[q].stamp, hold_pending_stale[q], stamp, stale));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (!(other_planes && r_plane[l] == 2'(plane))) begin
        found = found || (r_valid[l] && ((!from_hold && r_plane[l] == 2'(plane))
                                         || stamp_older(r_report[l].stamp, r_stale[l], stamp, stale)));
      end
    end
    return found;
  endfunction

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      head_older[p] = older_than(report[p].stamp, report_stale[p], p, 1'b0, 1'b0);
      head_older_elsewhere[p] = older_than(report[p].stamp, report_stale[p], p, 1'b0, 1'b1);
    end
    inject_older = older_than(inject_report.stamp, hold_stale[inject_plane], int'(inject_plane), 1'b1, 1'b0);
    inject_older_elsewhere = older_than(inject_report.stamp, hold_stale[inject_plane], int'(inject_plane), 1'b1, 1'b1);
    for (int l = 0; l < LANES; l++) begin
      accepted_older[l] = (lane_grant[l] & head_older) != '0;
      accepted_older_elsewhere[l] = (lane_grant[l] & head_older_elsewhere) != '0;
      accepted_stale[l] = (lane_grant[l] & report_stale) != '0;
      if (l == LANES - 1 && LANES > 1 && inject) begin
        accepted_older[l] = accepted_older[l] || inject_older;
        accepted_older_elsewhere[l] = accepted_older_elsewhere[l] || inject_older_elsewhere;
        accepted_stale[l] = accepted_stale[l] || hold_stale[inject_plane];
      end
    end
  end

  // no report in any hold, nor on its way into one
  assign holds_empty = hold_valid == '0 && hold_pending == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        r_valid[l] <= lane_grant[l] != '0 || (l == LANES - 1 && LANES > 1 && inject);
        r_injected[l] <= l == LANES - 1 && LANES > 1 && inject;
      end
    end
  end

  // loaded every cycle, because the grant is too late for an enable and
  // the mux gives zeros without one
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      r_report[l] <= accepted[l];
      r_plane[l] <= accepted_plane[l];
      r_onehot[l] <= accepted_onehot[l];
      r_upper_less[l] <= accepted_upper_less[l];
      r_upper_less_two[l] <= accepted_upper_less_two[l];
      r_older[l] <= accepted_older[l];
      r_older_elsewhere[l] <= accepted_older_elsewhere[l];
      r_stale[l] <= accepted_stale[l];
      r_next[l] <= accepted_next[l];
    end
  end

  // report stage, one report of a source in one lane at most
  always_comb begin
    for (int src = 0; src < SOURCES; src++) begin
      source_lane[src] = LANES > 1 && r_onehot[LANES-1][src];
      report_here[src] = r_onehot[0][src] || r_onehot[LANES-1][src];
    end
  end

  always_comb begin
    for (int src = 0; src < SOURCES; src++) begin
      source_complete[src] = r_report[source_lane[src]].kind == REPORT_COMPLETE;
      source_sequence[src] = r_report[source_lane[src]].sequence_number;
      source_upper_less[src] = r_upper_less[source_lane[src]];
      source_upper_less_two[src] = r_upper_less_two[source_lane[src]];
      source_older[src] = r_older[source_lane[src]];
      source_older_elsewhere[src] = r_older_elsewhere[source_lane[src]];
      source_next[src] = r_next[source_lane[src]];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    assign r_complete[l] = r_report[l].kind == REPORT_COMPLETE;
    assign r_release[l] = (source_release_now & r_onehot[l]) != '0;
    assign r_discard[l] = (source_discard & r_onehot[l]) != '0;
    assign r_store[l] = (source_store & r_onehot[l]) != '0;
    assign r_hold[l] = (source_hold & r_onehot[l]) != '0;
    assign r_chase[l] = r_valid[l] && (r_report[l].kind == REPORT_DISCARD || r_discard[l]) && !r_hold[l];
    assign r_produce[l] = r_release[l] || r_chase[l];

    assign r_item[l].discard = !r_release[l];
    assign r_item[l].source = r_report[l].source;
    assign r_item[l].sequence_number = r_report[l].sequence_number;
    assign r_item[l].head = r_report[l].head;
    assign r_item[l].cells_minus_one = r_report[l].cells_minus_one;
    assign r_item[l].last_bytes = r_report[l].last_bytes;
    assign r_item[l].plane = r_plane[l];

    assign r_stored[l].head = r_report[l].head;
    assign r_stored[l].cells_minus_one = r_report[l].cells_minus_one;
    assign r_stored[l].last_bytes = r_report[l].last_bytes;
    assign r_stored[l].plane = r_plane[l];

    for (genvar b = 0; b < 2; b++) begin : gen_bank_lane
      assign store_lane[b][l] = r_valid[l] && r_complete[l] && r_report[l].sequence_number[0] == 1'(b);
    end
  end

  // each window macro takes a store from each lane that holds a completion
  // of its parity
  for (genvar b = 0; b < 2; b++) begin : gen_store
    for (genvar l = 0; l < 2; l++) begin : gen_store_lane
      if (l < LANES) begin : gen_used
        assign store_offer[b][l] = store_lane[b][l];
        assign store_valid[b][l] = store_lane[b][l] && r_store[l];
        assign store_address[b][l] = {r_report[l].source, r_report[l].sequence_number[3:1]};
        assign store_data[b][l] = r_stored[l];
      end else begin : gen_unused
        assign store_offer[b][l] = 1'b0;
        assign store_valid[b][l] = 1'b0;
        assign store_address[b][l] = '0;
        assign store_data[b][l] = '0;
      end
    end
  end

  // both lanes granted completions for one window macro
  for (genvar b = 0; b < 2; b++) begin : gen_pair
    assign store_pair[b] = LANES > 1 && first_grant != '0 && (second_grant != '0 || inject)
                        && accepted[0].kind == REPORT_COMPLETE && accepted[LANES-1].kind == REPORT_COMPLETE
                        && accepted[0].sequence_number[0] == 1'(b) && accepted[LANES-1].sequence_number[0] == 1'(b);
  end

  // sources
  assign in_flight = s2_flight;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    rru_reorder_source u_source (
      .clk             (clk),
      .reset           (reset),
      .report_here     (report_here[s]),
      .report_complete (source_complete[s]),
      .report_sequence (source_sequence[s]),
      .report_upper_less(source_upper_less[s]),
      .report_upper_less_two(source_upper_less_two[s]),
      .report_older    (source_older[s]),
      .report_older_elsewhere(source_older_elsewhere[s]),
      .holds_empty     (holds_empty),
      .releasing       (releasing),
      .report_next     (source_next[s]),
      .in_flight       (in_flight[s]),
      .accepting       (accepting[s]),
      .grant           (grant[s]),
      .room            (room),
      .write_first     (write_first),
      .tick            (tick),
      .timer_enable    (timer_enable),
      .kill_busy       (kill_valid || kill_pending),
      .now             (now),
      .deadline_start  (deadline_start),
      .request         (source_request[s]),
      .head_complete   (source_head_complete[s]),
      .timeout         (source_timeout[s]),
      .hold_next       (source_hold_next[s]),
      .crowded         (source_crowded[s]),
      .release_now     (source_release_now[s]),
      .store           (source_store[s]),
      .discard         (source_discard[s]),
      .hold_report     (source_hold[s]),
      .head_empty      (source_head_empty[s]),
      .expected        (source_expected[s])
    );
  end

  // Hold storage. A report set aside at the report stage joins its plane's
  // hold, and the hold's head goes back into the second lane once no older
  // cell is left on another plane's path or in another hold and the window
  // can judge it, so held reports are judged in arrival order over all
  // planes. An injected report that would be set aside again stays at the
  // head.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      hold_push[p] = 1'b0;
      hold_pop[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (r_valid[l] && r_plane[l] == 2'(p)) begin
          hold_push[p] = hold_push[p] || (r_hold[l] && !r_injected[l]);
          hold_pop[p] = hold_pop[p] || (r_injected[l] && !r_hold[l]);
        end
      end
    end
  end

  // A hold's head is older than its pending push and than its plane's path,
  // so it is stale once either of them is. A head waits for another plane
  // while that plane's path, pending push or head is older than it.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      hold_stale[p] = hold_head_stale[p] || (hold_pending[p] && hold_pending_stale[p]) || (path_busy[p] && path_stale[p]);
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int q = 0; q < PLANES; q++) begin
        hold_waits[p][q] = q != p
                           && ((path_busy[q] && !path_unread[q]
                                && stamp_older(path_stamp[q], path_stale[q], hold_head[p].stamp, hold_stale[p]))
                               || (hold_valid[q] && stamp_older(hold_head[q].stamp, hold_stale[q], hold_head[p].stamp, hold_stale[p]))
                               || (hold_pending[q]
                                   && stamp_older(hold_pending_report[q].stamp, hold_pending_stale[q], hold_head[p].stamp, hold_stale[p])));
      end
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : gen_hold
    report_t push_report;
    logic    push_stale;

    always_comb begin
      push_report = '0;
      push_stale = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (r_valid[l] && r_plane[l] == 2'(p) && !r_injected[l]) begin
          push_report = r_report[l];
          push_stale = r_stale[l];
        end
      end
    end

    rru_reorder_hold #(
      .DEPTH(HOLD_DEPTH)
    ) u_hold (
      .clk        (clk),
      .reset      (reset),
      .push       (hold_push[p]),
      .push_report(push_report),
      .push_stale (push_stale),
      .pop        (hold_pop[p]),
      .stamp_now  (stamp_now),
      .room       (hold_room[p]),
      .pending    (hold_pending[p]),
      .pending_report(hold_pending_report[p]),
      .pending_stale(hold_pending_stale[p]),
      .head_valid (hold_valid[p]),
      .head       (hold_head[p]),
      .head_stale (hold_head_stale[p])
    );

    // the head's judgement, registered, and dropped with every pop
    logic [15:0] head_offset;

    always_comb begin
      hold_older[p] = hold_waits[p] != '0;
      for (int q = 0; q < PLANES; q++) begin
        hold_older[p] = hold_older[p] || (q != p && path_busy[q] && path_unread[q]);
      end
      head_offset = hold_head[p].sequence_number - source_expected[hold_head[p].source];
      hold_in_window[p] = head_offset < 16'd16;
    end

    // an injected report's outcome moves the hold two cycles later, so the
    // plane injects again only once its head is known
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_ready[p] <= 1'b0;
        inject_recent[p] <= '0;
      end else begin
        hold_ready[p] <= hold_valid[p]
                         && !hold_older[p]
                         && (hold_in_window[p] || source_head_empty[hold_head[p].source] || !releasing);
        inject_recent[p] <= {inject_recent[p][1:0], inject && inject_plane == PLANE_BITS'(p)};
      end
    end

    assign inject_pending[p] = inject_recent[p] != '0;

    assign inject_ok[p] = hold_ready[p] && !inject_pending[p]
                       && (hold_head[p].kind != REPORT_COMPLETE || store_room[hold_head[p].sequence_number[0]]);
  end

  // one injection a cycle, by turn over the planes, while reports could be
  // taken in two lanes
  always_comb begin
    inject_plane = inject_turn;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (inject_ok[(int'(inject_turn) + i) % PLANES]) begin
        inject_plane = PLANE_BITS'((int'(inject_turn) + i) % PLANES);
      end
    end
    inject = LANES > 1 && inject_ok != '0 && report_room_two && discard_room && !holding;
    inject_report = hold_head[inject_plane];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_turn <= '0;
    end else if (inject) begin
      inject_turn <= next_plane(inject_plane);
    end
  end

  // Release stage, round robin over sources. A crowded window that holds a
  // report at the head of a plane is served next: the round robin's turn
  // jumps to it, so the request and grant paths stay as they are. With
  // several heads crowded the jump starts its search at the jump turn, which
  // then passes beyond the plane served.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      head_crowded[p] = report_valid[p] && source_crowded[report[p].source];
    end
    jump = head_crowded != '0;
    jump_pass = (head_crowded & (head_crowded - PLANES'(1))) != '0;
    jump_plane = jump_turn;
    for (int i = PLANES - 1; i >= 0; i--) begin
      if (head_crowded[(int'(jump_turn) + i) % PLANES]) begin
        jump_plane = PLANE_BITS'((int'(jump_turn) + i) % PLANES);
      end
    end
    jump_source = report[jump_plane].source;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      jump_turn <= '0;
    end else if (jump_pass) begin
      jump_turn <= next_plane(jump_plane);
    end
  end

  // The gap restarts on every window release and on every packet handed to
  // the egress reader, so that a release queue kept full by the reports in
  // flight does not end the wait while the egress still drains it.
  always_ff @(posedge clk) begin
    if (reset || s2_valid || (release_valid && release_ready)) begin
      release_gap <= '0;
    end else if (release_gap != 3'd7) begin
      release_gap <= release_gap + 3'd1;
    end
  end

  assign releasing = release_gap != 3'd7;
  rru_reorder_arbiter #(
    .WIDTH(SOURCES)
  ) u_source_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(source_request),
    .keep   (1'b0),
    .jump   (jump),
    .jump_to(jump_source),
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

  // A flop queue shut for 3 cycles to a report that could otherwise go gets
  // its macro's next cycles: releases that would read that macro wait,
  // except a crowded source's, until the queue opens again. Reads otherwise
  // win every cycle while the release stage serves sources whose expected
  // packets share a parity, and the queue stays shut to both planes for as
  // long as that run of releases lasts.
  always_comb begin
    store_waiting = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (report_valid[p] && report[p].kind == REPORT_COMPLETE && !source_crowded[report[p].source]) begin
        store_waiting[report[p].sequence_number[0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_shut <= '0;
      write_first <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!store_waiting[b] || store_room[b]) begin
          store_shut[b] <= '0;
        end else if (store_shut[b] != 2'd3) begin
          store_shut[b] <= store_shut[b] + 2'd1;
        end
        write_first[b] <= store_waiting[b] && !store_room[b] && store_shut[b] == 2'd3;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    rru_reorder_bank #(
      .DEPTH(STORE_DEPTH)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .store_offer   (store_offer[b]),
      .store_valid   (store_valid[b]),
      .store_address (store_address[b]),
      .store_data    (store_data[b]),
      .store_pair    (store_pair[b]),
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

  // the second lane's item is registered and joins the queue a cycle later,
  // between the window release and the first lane, which keeps each source
  // in order
  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= LANES > 1 && r_produce[LANES-1];
    end
  end

  always_ff @(posedge clk) begin
    d_item <= r_item[LANES-1];
  end

  // a window release is older than a report-stage release of the same
  // cycle, so it goes first
  rru_reorder_output #(
    .DEPTH        (OUTPUT_DEPTH),
    .DISCARD_DEPTH(DISCARD_DEPTH)
  ) u_output (
    .clk           (clk),
    .reset         (reset),
    .older_valid   (s3_valid),
    .older         (s3_item),
    .middle_valid  (d_valid),
    .middle        (d_item),
    .newer_offer   (r_valid[0]),
    .newer_valid   (r_produce[0]),
    .newer         (r_item[0]),
    .egress_discard(egress_discard),
    .held          (output_held),
    .newer_kept    (output_newer),
    .discards_held (discards_held),
    .newer_discard_kept(discard_newer),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_packet(release_packet)
  );

  // releases leave room for the reports in flight in both lanes, so reports
  // keep flowing when the queue fills. The claim count ignores this cycle's
  // pop and takes every report in the report stage as producing, so it comes
  // from registers alone and the late grants only pick among its thresholds.
  // the held count is compared with each threshold at once, and the
  // pending items then pick the result, ahead of the late claims
  assign output_pending = 3'(output_newer) + 3'(s3_valid) + 3'(s2_valid) + 3'(d_valid)
                          + 3'(r_valid[0]) + 3'(r_valid[LANES-1] && LANES > 1);
  assign late_claims = 2'(s1_release) + accept_count;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      room_at[j] = 5'(output_held) + 5'(j) <= 5'(OUTPUT_DEPTH - 2 * LANES - 2);
      report_room_at[j] = 5'(output_held) + 5'(j) <= 5'(OUTPUT_DEPTH - 1);
    end
    for (int k = 0; k < 4; k++) begin
      room_for[k] = room_at[int'(output_pending) + k];
      report_room_for[k] = report_room_at[int'(output_pending) + k];
    end
  end

  // A report may leave a discard item, so every report in flight is taken
  // as one. Reports that are discards already keep two entries spare for
  // the window discards of the others.
  assign discard_pending = 3'(discard_newer) + 3'(d_valid) + 3'(r_valid[0]) + 3'(r_valid[LANES-1] && LANES > 1);

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      discard_room_at[j] = 5'(discards_held) + 5'(discard_pending) + 5'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_room <= 1'b1;
      discard_room_low <= 1'b1;
    end else begin
      discard_room <= discard_room_at[int'(accept_count) + 2] <= 5'(DISCARD_DEPTH);
      discard_room_low <= discard_room_at[int'(accept_count) + 4] <= 5'(DISCARD_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b1;
      report_room <= 1'b1;
      report_room_two <= 1'b1;
    end else begin
      room <= room_for[late_claims];
      report_room <= report_room_for[late_claims];
      report_room_two <= late_claims != 2'd3 && report_room_for[late_claims + 2'd1];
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
      event_drop_window <= '0;
      event_timeout_skip <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        event_drop_window[l] <= r_discard[l];
      end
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

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_check
    report_kind_known: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      r_valid[l] |-> r_report[l].kind != 2'd3);
    one_outcome: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      $onehot0({r_release[l], r_discard[l], r_store[l], r_hold[l]}));
  end
  lanes_apart: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    (r_onehot[0] & r_onehot[LANES-1]) == '0 || LANES == 1 || !r_valid[LANES-1]);

  outcome_for_own_report: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    ((source_release_now | source_store | source_discard | source_hold) & ~report_here) == '0);
  injected_from_head: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    inject |-> hold_valid[inject_plane] && !inject_pending[inject_plane]);
  kill_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    kill_valid && !kill_done |=> kill_valid && $stable({kill_source, kill_sequence}));
  no_timeout_while_killing: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) s1_timeout |-> !kill_valid && !kill_pending);
  one_grant_kind: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !(s1_release && s1_timeout));

  // A crowded head that stays waits through at most PLANES - 1 jumps to
  // other sources, and a waiting report is passed by older reports of its
  // source and by at most PLANES - 1 others from other planes.
  for (genvar p = 0; p < PLANES; p++) begin : gen_turn_check
    logic [PLANE_BITS:0] jumps_past;
    logic [PLANE_BITS:0] ties_past;
    logic                jumped;
    logic                tied;

    assign jumped = head_crowded[p] && !report_ready[p] && jump_source != report[p].source;

    always_comb begin
      tied = 1'b0;
      for (int q = 0; q < PLANES; q++) begin
        tied = tied || (q != p && report_ready[q] && report[q].source == report[p].source && !report_older[q][p]);
      end
      tied = tied && report_valid[p] && hold_room[p] && !report_ready[p];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        jumps_past <= '0;
        ties_past <= '0;
      end else begin
        jumps_past <= jumped ? jumps_past + 1'b1 : '0;
        if (!report_valid[p] || report_ready[p] || !hold_room[p]) begin
          ties_past <= '0;
        end else if (tied) begin
          ties_past <= ties_past + 1'b1;
        end
      end
    end

    crowded_head_served: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      jumped |-> jumps_past < (PLANE_BITS + 1)'(PLANES - 1));
    tie_turn_to_waiting: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      tied |-> ties_past < (PLANE_BITS + 1)'(PLANES - 1));

    for (genvar q = 0; q < PLANES; q++) begin : gen_other
      if (q != p) begin : gen_pair
        tie_turn_first: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
          tie_ahead(p, q, tie_turn) && !report_older[q][p] && report_valid[p] && hold_room[p]
          && report[q].source == report[p].source |-> !report_ready[q]);
        older_first: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
          report_older[p][q] && report_valid[p] && hold_room[p] && report[q].source == report[p].source
          |-> !report_ready[q]);
      end
    end
  end

  // Stamps that are not stale lie less than 512 fab cycles behind the count,
  // which keeps their order exact. A difference of 26 steps or more is a
  // stamp slightly ahead of the count.
  function automatic logic stamp_recent(input stamp_t stamp);
    stamp_step_t steps;
    steps = stamp_now - stamp[STAMP_BITS-1 -: STAMP_STEP_BITS];
    return steps < stamp_step_t'(16) || steps >= stamp_step_t'(2 * STAMP_STALE_STEPS);
  endfunction

  for (genvar p = 0; p < PLANES; p++) begin : gen_stamp_check
    fresh_hold_recent: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      hold_valid[p] && !hold_stale[p] |-> stamp_recent(hold_head[p].stamp));
    fresh_path_recent: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      path_busy[p] && !path_unread[p] && !path_stale[p] |-> stamp_recent(path_stamp[p]));
    fresh_report_recent: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      report_valid[p] && !report_stale[p] |-> stamp_recent(report[p].stamp));
  end

  // Each hold's head is the oldest report of its plane, so two holds that
  // wait for each other's plane close a cycle that would stop both planes.
  for (genvar p = 0; p < PLANES; p++) begin : gen_wait_check
    for (genvar q = p + 1; q < PLANES; q++) begin : gen_pair
      holds_wait_one_way: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
        !(hold_valid[p] && hold_valid[q] && hold_waits[p][q] && hold_waits[q][p]));
    end
  end

endmodule
