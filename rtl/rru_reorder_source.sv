module rru_reorder_source (
  input  logic        clk,
  input  logic        reset,

  // report stage
  input  logic        report_here,
  input  logic        report_complete,
  input  logic [15:0] report_sequence,
  input  logic [11:0] report_upper_less,
  input  logic [11:0] report_upper_less_two,
  input  logic        report_older,
  input  logic        report_older_elsewhere,
  input  logic        holds_empty,
  input  logic        releasing,
  input  logic [15:0] report_next,
  input  logic        in_flight,
  input  logic        accepting,

  // release stage
  input  logic        grant,
  input  logic        room,
  input  logic [1:0]  write_first,
  input  logic        tick,
  input  logic        timer_enable,
  input  logic        kill_busy,
  input  logic [23:0] now,
  input  logic [23:0] deadline_start,

  output logic        request,
  output logic        head_complete,
  output logic        timeout,
  output logic        hold_next,
  output logic        crowded,
  output logic        release_now,
  output logic        store,
  output logic        discard,
  output logic        hold_report,
  output logic        head_empty,
  output logic [15:0] expected
);

  logic        synchronized;
  logic [15:0] complete_map;
  logic [15:0] lost_map;
  logic        in_window_seen;
  logic        out_of_window_seen;
  logic        armed;
  logic        expired;
  logic [23:0] deadline;

  logic        head_lost;
  logic        report_next_window;
  logic        expected_unheld;
  logic        waits_older;
  logic        draining;
  logic        waiting;
  logic        eligible;
  logic        own;
  logic        taken;
  logic        straight;
  logic        adopt;
  logic        adopt_release;
  logic        adopt_store;
  logic        advance;
  logic        in_window_now;
  logic        out_of_window_now;
  logic        suspect;
  logic [15:0] complete_merged;
  logic [15:0] lost_merged;
  logic        borrow;
  logic [3:0]  offset;
  logic        report_in_window;
  logic        report_at_head;
  logic [15:0] report_slot;
  logic        straight_ready;

  // window head, bit 0 of each map is the expected sequence
  assign head_complete = complete_map[0];
  assign head_lost = lost_map[0];
  assign head_empty = !head_complete && !head_lost;
  assign draining = !synchronized && complete_map != '0;
  assign eligible = synchronized || draining;
  assign waiting = synchronized && head_empty && complete_map[15:1] != '0;

  // d = sequence - expected is below 16 when the upper bits match after the
  // borrow of the low four, which saves a full subtraction
  assign borrow = report_sequence[3:0] < expected[3:0];
  assign offset = report_sequence[3:0] - expected[3:0];
  assign report_in_window = borrow ? report_upper_less == expected[15:4] : report_sequence[15:4] == expected[15:4];
  assign report_next_window = borrow ? report_upper_less_two == expected[15:4] : report_upper_less == expected[15:4];
  assign report_at_head = report_sequence == expected;
  assign report_slot = 16'd1 << offset;

  // report outcomes
  assign own = report_here && synchronized;
  assign taken = (report_slot & (complete_map | lost_map)) != '0;
  // a completion at the head is stored like a later one when the output has
  // no room, so that reports keep flowing while the egress is blocked
  assign straight_ready = !in_flight && room;
  assign straight = own && report_complete && report_at_head && head_empty && straight_ready;
  // an unsynchronized source adopts the sequence of its first completion,
  // which is released at once or, when the output has no room, stored at the
  // head of the new window
  assign adopt = report_here && !synchronized && !draining && report_complete;
  assign adopt_release = adopt && straight_ready;
  assign adopt_store = adopt && !straight_ready;
  assign release_now = straight || adopt_release;
  assign store = (own && report_complete && report_in_window && !taken && !straight) || adopt_store;
  assign discard = own && report_complete && (!report_in_window || taken) && !hold_report;

  // A report outside the window is set aside while an older cell is still on
  // another plane's path or in a hold, or, while releases go on, when the
  // window is about to move on. While the expected entry is empty and its
  // report is in no hold, the older reports of the report's own plane are not
  // waited for, because the expected packet's report, if on that plane, was
  // judged before this one. A discard never shows the expected packet lost,
  // since its cell may be younger than the discarded report.
  assign waits_older = (head_empty && expected_unheld) ? report_older_elsewhere : report_older;
  assign hold_report = own && !report_in_window
                    && (waits_older || (report_next_window && !head_empty && releasing));

  // a report at an empty head is released or passed at once, except a
  // completion that is stored instead
  assign advance = grant || (own && report_at_head && head_empty && (!report_complete || straight_ready));

  // window maps
  assign complete_merged = complete_map | ((own && report_complete && report_in_window) ? report_slot & ~lost_map : '0);
  assign lost_merged = lost_map | ((own && !report_complete && report_in_window) ? report_slot & ~complete_map : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_map <= '0;
      lost_map <= '0;
    end else if (adopt) begin
      complete_map <= {15'd0, adopt_store};
      lost_map <= '0;
    end else if (advance) begin
      complete_map <= {1'b0, complete_merged[15:1]};
      lost_map <= {1'b0, lost_merged[15:1]};
    end else begin
      complete_map <= complete_merged;
      lost_map <= lost_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (adopt) begin
      expected <= adopt_store ? report_sequence : report_next;
    end else if (advance) begin
      expected <= expected + 16'd1;
    end
  end

  // synchronized flag
  assign in_window_now = straight || store || adopt;
  assign out_of_window_now = own && report_complete && !report_in_window && !hold_report;
  assign suspect = tick && synchronized && out_of_window_seen && !in_window_seen;

  // A window whose head is complete moves only as fast as the release stage
  // serves it. While it also holds an entry 9 or more ahead, its reports
  // wait and it is released ahead of the others, so the one report granted
  // before the flag is seen still falls inside the window.
  assign crowded = head_complete && complete_map[15:9] != '0;

  // reports wait next cycle if a drain may start at this tick or is still on
  assign hold_next = (!synchronized || suspect) && complete_map != '0;

  // the flag stays in a cycle that takes a report of this source, so that
  // no report meets its own source's drain
  always_ff @(posedge clk) begin
    if (reset) begin
      synchronized <= 1'b0;
    end else if (adopt) begin
      synchronized <= 1'b1;
    end else if (suspect && !report_here && !accepting) begin
      synchronized <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_window_seen <= 1'b0;
      out_of_window_seen <= 1'b0;
    end else if (tick) begin
      in_window_seen <= in_window_now;
      out_of_window_seen <= out_of_window_now;
    end else begin
      in_window_seen <= in_window_seen || in_window_now;
      out_of_window_seen <= out_of_window_seen || out_of_window_now;
    end
  end

  // The expected packet's report is within the window and never set aside,
  // so once every hold is empty it stays out of them until the window moves.
  always_ff @(posedge clk) begin
    if (reset || adopt || advance || !synchronized) begin
      expected_unheld <= 1'b0;
    end else if (holds_empty) begin
      expected_unheld <= 1'b1;
    end
  end

  // release timer, restarted by every advance
  always_ff @(posedge clk) begin
    if (reset || !waiting || advance) begin
      armed <= 1'b0;
      expired <= 1'b0;
    end else if (!armed) begin
      armed <= timer_enable;
    end else if (now == deadline) begin
      expired <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && !armed && timer_enable) begin
      deadline <= deadline_start;
    end
  end

  // release requests
  // expired implies later entries pending, and a complete head implies an
  // eligible source, which keeps the wide map tests off the grant path
  assign timeout = synchronized && head_empty && expired && timer_enable && !kill_busy && !report_here;
  assign request = (head_complete && room && (!write_first[expected[0]] || crowded))
                || (eligible && head_lost)
                || timeout
                || (draining && head_empty && !report_here);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  one_state_per_entry: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) (complete_map & lost_map) == '0);
  no_report_while_draining: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) report_here |-> !draining);
  expired_waiting: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    expired && synchronized && head_empty |-> waiting);
  one_advance: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    !(grant && own && report_at_head && head_empty));
  adopt_in_order: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) adopt |-> !in_flight);

endmodule
