// One source's path through the reorder manager, and the reports taken against the packets released,
// bound into the manager by make trace-reorder. +trace_source=N picks the local source.
module rru_reorder_trace;
  int source = -1;
  int cycle = 0;
  int accepted = 0;
  int popped = 0;
  logic [15:0] last_expected;
  logic [15:0] last_map;
  logic [15:0] maps [32];

  initial begin
    if (!$value$plusargs("trace_source=%d", source))
      source = -1;
  end

  for (genvar s = 0; s < 32; s++) begin : gen_map
    assign maps[s] = rru_reorder.gen_source[s].u_source.complete_map;
  end

  always @(posedge rru_reorder.clk) begin
    cycle++;
    if (source >= 0 && !rru_reorder.reset) begin
      for (int l = 0; l < 2; l++)
        if (rru_reorder.r_valid[l] && rru_reorder.r_report[l].source == 5'(source))
          $display("%t TRACE c%0d report lane %0d plane %0d kind %0d seq %h: release %b store %b discard %b | expected %h map %b",
                   $realtime, cycle, l, rru_reorder.r_plane[l], rru_reorder.r_report[l].kind,
                   rru_reorder.r_report[l].sequence_number, rru_reorder.r_release[l], rru_reorder.r_store[l],
                   rru_reorder.r_discard[l], rru_reorder.source_expected[source], maps[source]);
      if (rru_reorder.grant[source])
        $display("%t TRACE c%0d release grant: head complete %b, timeout %b, expected %h", $realtime, cycle,
                 rru_reorder.source_head_complete[source], rru_reorder.source_timeout[source],
                 rru_reorder.source_expected[source]);
      if (rru_reorder.source_expected[source] != last_expected || maps[source] != last_map)
        $display("%t TRACE c%0d state expected %h map %b", $realtime, cycle, rru_reorder.source_expected[source],
                 maps[source]);
      last_expected = rru_reorder.source_expected[source];
      last_map = maps[source];

      // reports taken against packets that leave the release queue, per 1000 cycles
      accepted += (rru_reorder.report_ready & rru_reorder.report_valid) == 2'b11 ? 2
                : (rru_reorder.report_ready & rru_reorder.report_valid) != '0 ? 1 : 0;
      popped += rru_reorder.release_valid && rru_reorder.release_ready;
      if (cycle % 1000 == 0) begin
        $display("%t TRACE c%0d reports taken %0d, packets released %0d", $realtime, cycle, accepted, popped);
        accepted = 0;
        popped = 0;
      end
    end
  end

  // a store that finds no free entry in its flop queue
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    always @(posedge rru_reorder.clk)
      if (!rru_reorder.reset
          && ((rru_reorder.gen_bank[b].u_bank.store_valid[0] && rru_reorder.gen_bank[b].u_bank.free == '0)
              || (rru_reorder.gen_bank[b].u_bank.store_valid[1]
                  && (rru_reorder.gen_bank[b].u_bank.store_offer[0] ? rru_reorder.gen_bank[b].u_bank.free_second
                                                                     : rru_reorder.gen_bank[b].u_bank.free) == '0)))
        $display("%t TRACE c%0d store into a full flop queue, macro %0d", $realtime, cycle, b);
  end
endmodule

bind rru_reorder rru_reorder_trace u_trace ();
