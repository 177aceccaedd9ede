module rru_release_monitor
  import rru_pkg::*;
#(
  parameter int PLANES = 2
) (
  input logic        clk,
  input logic        reset,
  input logic        eg_valid,
  input logic        eg_first,
  input logic [47:0] eg_desc
);

  // window state of every source, read from the reorder manager
  logic [SOURCES-1:0] window_empty;
  logic [15:0]        expected [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    assign window_empty[s] = u_reorder.gen_source[s].u_source.synchronized
                             && u_reorder.gen_source[s].u_source.complete_map == '0
                             && u_reorder.gen_source[s].u_source.lost_map == '0;
    assign expected[s] = u_reorder.gen_source[s].u_source.expected;
  end

  longint    cycle;
  bit        watching;
  longint    accepted_cycle;
  logic [4:0] watched_source;
  logic [15:0] watched_sequence;
  int        accepted_count;
  int        head_plane;
  logic      egress_idle;

  assign egress_idle = !u_reorder.release_valid && u_egress.u_queue.count == '0 && !u_egress.u_chase.in_packet
                       && !eg_valid;

  // a packet is timed from the cycle in which its completion is accepted at the head of an empty
  // window, with nothing else on its way out, to its first cycle on eg_valid. another report or beat
  // meanwhile drops the measurement
  always @(posedge clk) begin
    if (reset) begin
      cycle = 0;
      watching = 1'b0;
    end else begin
      cycle++;
      accepted_count = 0;
      head_plane = -1;
      for (int p = 0; p < PLANES; p++) begin
        if (u_reorder.report_valid[p] && u_reorder.report_ready[p]) begin
          accepted_count++;
          if (u_reorder.report[p].kind == REPORT_COMPLETE
              && window_empty[u_reorder.report[p].source]
              && expected[u_reorder.report[p].source] == u_reorder.report[p].sequence_number)
            head_plane = p;
        end
      end

      if (watching && eg_valid) begin
        if (eg_first && eg_desc[4:0] == watched_source && eg_desc[22:7] == watched_sequence)
          $display("RELEASE_LATENCY source %0d sequence 0x%04h cycles %0d", watched_source, watched_sequence,
                   cycle - accepted_cycle);
        watching = 1'b0;
      end else if (watching && accepted_count != 0) begin
        watching = 1'b0;
      end else if (!watching && accepted_count == 1 && head_plane >= 0 && egress_idle) begin
        watching = 1'b1;
        accepted_cycle = cycle;
        watched_source = u_reorder.report[head_plane].source;
        watched_sequence = u_reorder.report[head_plane].sequence_number;
      end
    end
  end

endmodule

bind rru rru_release_monitor #(
  .PLANES(PLANES)
) u_release_monitor (
  .clk     (core_clk),
  .reset   (core_reset),
  .eg_valid(eg_valid),
  .eg_first(eg_first),
  .eg_desc (eg_desc)
);
