module rru_reorder_output #(
  parameter int DEPTH = 8,
  parameter int DISCARD_DEPTH = 8,
  parameter int RELEASE_SHARE = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              older_valid,
  input  rru_pkg::release_t older,
  input  logic              middle_valid,
  input  rru_pkg::release_t middle,
  input  logic              newer_offer,
  input  logic              newer_valid,
  input  rru_pkg::release_t newer,
  input  logic              egress_discard,
  output logic [3:0]        held,
  output logic              newer_kept,
  output logic [3:0]        discards_held,
  output logic              newer_discard_kept,
  output logic              release_valid,
  input  logic              release_ready,
  output rru_pkg::release_t release_packet
);

  logic              release_pop;
  logic              release_head_valid;
  rru_pkg::release_t release_head;
  logic              discard_pop;
  logic              discard_head_valid;
  rru_pkg::release_t discard_head;
  logic              handoff;
  logic              show_discard;
  logic              releases_held;
  logic              releases_next;
  logic              discards_next;
  logic [1:0]        release_run;
  logic [1:0]        release_run_next;
  logic              egress_discard_next;
  logic              discard_sent;

  // Window and straight releases have a queue of their own, so discarded
  // packets never take the room that a crowded window needs to move on.
  rru_reorder_queue #(
    .DEPTH(DEPTH)
  ) u_releases (
    .clk         (clk),
    .reset       (reset),
    .older_valid (older_valid),
    .older       (older),
    .middle_valid(middle_valid && !middle.discard),
    .middle      (middle),
    .newer_offer (newer_offer),
    .newer_valid (newer_valid && !newer.discard),
    .newer       (newer),
    .pop         (release_pop),
    .held        (held),
    .newer_kept  (newer_kept),
    .head_valid  (release_head_valid),
    .next_held   (releases_held),
    .head        (release_head)
  );

  rru_reorder_queue #(
    .DEPTH   (DISCARD_DEPTH),
    .DISCARDS(1'b1)
  ) u_discards (
    .clk         (clk),
    .reset       (reset),
    .older_valid (1'b0),
    .older       (older),
    .middle_valid(middle_valid && middle.discard),
    .middle      (middle),
    .newer_offer (newer_offer),
    .newer_valid (newer_valid && newer.discard),
    .newer       (newer),
    .pop         (discard_pop),
    .held        (discards_held),
    .newer_kept  (newer_discard_kept),
    .head_valid  (discard_head_valid),
    .next_held   (discards_next),
    .head        (discard_head)
  );

  assign release_valid = show_discard ? discard_head_valid : release_head_valid;
  assign release_packet = show_discard ? discard_head : release_head;
  assign handoff = release_valid && release_ready;
  assign release_pop = handoff && !show_discard;
  assign discard_pop = handoff && show_discard;

  // hand-off share
  // the egress reader holds one discard at most, and a discard goes only
  // after RELEASE_SHARE releases while releases wait, so a release waits
  // behind one chase at a time
  // The choice reads no late keep decision: a report in the first lane is
  // taken as a release, and its discard is shown a cycle later. The
  // reader's own flag follows a hand-off two cycles late.
  assign releases_next = releases_held || newer_offer;
  assign egress_discard_next = egress_discard || discard_pop || discard_sent;
  assign release_run_next = discard_pop ? 2'd0
                          : release_run + 2'(release_pop && release_run != 2'(RELEASE_SHARE));

  always_ff @(posedge clk) begin
    if (reset) begin
      show_discard <= 1'b0;
      release_run <= '0;
      discard_sent <= 1'b0;
    end else begin
      discard_sent <= discard_pop;
      if (release_valid && !release_ready) begin
        show_discard <= show_discard;
      end else begin
        show_discard <= discards_next && !egress_discard_next
                        && (!releases_next || release_run_next == 2'(RELEASE_SHARE));
      end
      release_run <= release_run_next;
    end
  end

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  release_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    release_valid && !release_ready |=> release_valid && $stable(release_packet));
  one_discard_out: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    discard_pop |-> !egress_discard && !discard_sent);

endmodule
