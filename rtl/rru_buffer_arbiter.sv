module rru_buffer_arbiter #(
  parameter int PLANES = 4,
  parameter int BANKS = PLANES + 2
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [PLANES-1:0][rru_pkg::QUEUE_DEPTH-1:0]      queue_valid,
  input  logic [PLANES-1:0][rru_pkg::QUEUE_DEPTH-1:0][2:0] queue_bank,

  // the bank that the chase reads now while inside a packet, which its next
  // read cannot use, so a write there is never cancelled by the chase
  input  logic [BANKS-1:0]              safe_bank,

  // the bank of the chase's head read in this cycle, decoded late, which
  // would cancel a write there
  input  logic [BANKS-1:0]              busy_bank,

  output logic [PLANES-1:0]             grant,
  output logic [PLANES-1:0][rru_pkg::QUEUE_BITS-1:0] grant_entry,

  // each plane's two best entries, whose words are read ahead of the late
  // choice between them
  output logic [PLANES-1:0][1:0][rru_pkg::QUEUE_BITS-1:0] option_entry,
  output logic [PLANES-1:0]             option_second,
  output logic [PLANES-1:0][BANKS-1:0]  grant_bank,
  output logic [BANKS-1:0][PLANES-1:0]  bank_writer,
  output logic [BANKS-1:0]              bank_claimed,

  // banks with four or more queued writes, while some other bank has fewer
  output logic [BANKS-1:0]              bank_crowded
);

  import rru_pkg::*;

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  localparam int PLANE_BITS = PLANES > 1 ? $clog2(PLANES) : 1;
  localparam int BANK_BITS = $clog2(BANKS);

  // a candidate for each bank: the plane that the bank picked and that
  // plane's first entry in it
  logic [BANKS-1:0]                        candidate_valid;
  logic [BANKS-1:0][PLANES-1:0]            candidate_plane;
  logic [BANKS-1:0][QUEUE_BITS-1:0]        candidate_entry;

  logic [PLANES-1:0][BANKS-1:0]            mine;
  logic [PLANES-1:0][BANKS-1:0]            mine_safe;
  logic [PLANES-1:0][BANKS-1:0]            choice;
  logic [PLANES-1:0][BANKS-1:0]            first_choice;
  logic [PLANES-1:0][BANKS-1:0]            second_choice;
  logic [PLANES-1:0][BANKS-1:0]            turn_choice;
  logic [PLANES-1:0][BANKS-1:0]            last_choice;
  logic [PLANES-1:0][QUEUE_DEPTH-1:0][BANKS-1:0] entry_bank;
  logic [BANKS-1:0][PLANES-1:0]            request;
  logic [BANKS-1:0][PLANES-1:0]            bank_pick;
  logic [BANKS-1:0]                        pick_next;
  logic [BANKS-1:0][QUEUE_BITS-1:0]        entry_next;
  logic [QUEUE_BITS-1:0]                   entry_first;
  logic [PLANE_BITS-1:0]                   plane_first;
  logic [BANK_BITS-1:0]                    bank_first;

  // The grant of this cycle: each plane writes one of its candidate banks,
  // the one that the chase cannot take where it has it, and a second one
  // in turn. Both are decided from flops. The chase's head read decides
  // late, so it only switches a plane to its second bank, whose entry word
  // is already read.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        mine[p][b] = candidate_valid[b] && candidate_plane[b][p];
      end
      mine_safe[p] = mine[p] & safe_bank;
      turn_choice[p] = '0;
      for (int k = BANKS - 1; k >= 0; k--) begin
        if (mine[p][(int'(bank_first) + k) % BANKS]) begin
          turn_choice[p] = '0;
          turn_choice[p][(int'(bank_first) + k) % BANKS] = 1'b1;
        end
      end
      first_choice[p] = mine_safe[p] != '0 ? mine_safe[p] : turn_choice[p];
      // the second is the last candidate in turn, or the first where the safe
      // bank was, found beside the first rather than after it
      last_choice[p] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (mine[p][(int'(bank_first) + k) % BANKS]) begin
          last_choice[p] = '0;
          last_choice[p][(int'(bank_first) + k) % BANKS] = 1'b1;
        end
      end
      if (first_choice[p] != turn_choice[p]) begin
        second_choice[p] = turn_choice[p];
      end else if (last_choice[p] != turn_choice[p]) begin
        second_choice[p] = last_choice[p];
      end else begin
        second_choice[p] = '0;
      end
      option_entry[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        option_entry[p][0] |= candidate_entry[b] & {QUEUE_BITS{first_choice[p][b]}};
        option_entry[p][1] |= candidate_entry[b] & {QUEUE_BITS{second_choice[p][b]}};
      end

      // late switch
      option_second[p] = (first_choice[p] & busy_bank) != '0;
      choice[p] = option_second[p] ? second_choice[p] : first_choice[p];
      grant[p] = choice[p] != '0;
      grant_bank[p] = choice[p];
      grant_entry[p] = option_entry[p][option_second[p]];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_claimed[b] = candidate_valid[b];
      for (int p = 0; p < PLANES; p++) begin
        bank_writer[b][p] = choice[p][b];
      end
    end
  end

  // requests, without the entry granted in this cycle
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          entry_bank[p][e][b] = queue_valid[p][e] && queue_bank[p][e] == 3'(b)
                                && !(grant[p] && grant_entry[p] == QUEUE_BITS'(e));
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PLANES; p++) begin
        request[b][p] = 1'b0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          request[b][p] |= entry_bank[p][e][b];
        end
      end
    end
  end

  // each bank picks a plane, starting from a different plane per bank, and
  // that plane's first entry in the bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_pick[b] = '0;
      for (int k = PLANES - 1; k >= 0; k--) begin
        if (request[b][(int'(plane_first) + b + k) % PLANES]) begin
          bank_pick[b] = '0;
          bank_pick[b][(int'(plane_first) + b + k) % PLANES] = 1'b1;
        end
      end
      pick_next[b] = request[b] != '0;
      entry_next[b] = '0;
      for (int k = QUEUE_DEPTH - 1; k >= 0; k--) begin
        for (int p = 0; p < PLANES; p++) begin
          if (bank_pick[b][p] && entry_bank[p][(int'(entry_first) + k) % QUEUE_DEPTH][b]) begin
            entry_next[b] = QUEUE_BITS'(int'(entry_first) + k);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= '0;
      candidate_plane <= '0;
      plane_first <= '0;
      entry_first <= '0;
      bank_first <= '0;
    end else begin
      candidate_valid <= pick_next;
      candidate_plane <= bank_pick;
      plane_first <= plane_first == PLANE_BITS'(PLANES - 1) ? '0 : plane_first + 1'b1;
      entry_first <= entry_first + 1'b1;
      bank_first <= bank_first == BANK_BITS'(BANKS - 1) ? '0 : bank_first + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    candidate_entry <= entry_next;
  end

  // Queued writes per bank, for the allocator's offers. With fewer than two
  // banks a plane, the planes' cells pile into a few banks, whose writes then
  // fall behind, so the offers go to other banks first.
  if (BANKS < 2 * PLANES) begin : gen_crowded
    logic [BANKS-1:0][5:0] queued;
    logic [BANKS-1:0]      heavy;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        queued[b] = '0;
        for (int p = 0; p < PLANES; p++) begin
          for (int e = 0; e < QUEUE_DEPTH; e++) begin
            queued[b] += 6'(queue_valid[p][e] && queue_bank[p][e] == 3'(b));
          end
        end
        heavy[b] = queued[b] >= 6'd4;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_crowded <= '0;
      end else begin
        bank_crowded <= &heavy ? '0 : heavy;
      end
    end
  end else begin : gen_spread
    assign bank_crowded = '0;
  end

  // one writer per bank and one bank per plane
  for (genvar b = 0; b < BANKS; b++) begin : gen_check
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      $onehot0(bank_writer[b]));
  end

  for (genvar p = 0; p < PLANES; p++) begin : gen_plane_check
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      $onehot0(choice[p]) && grant[p] == (choice[p] != '0));

    // no write goes to the bank of the chase's head read, and the second
    // entry lies in another candidate bank than the first
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      (choice[p] & busy_bank) == '0);
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      $onehot0(second_choice[p]) && (second_choice[p] & ~mine[p]) == '0
      && (second_choice[p] & first_choice[p]) == '0
      && (second_choice[p] != '0 || $countones(mine[p]) < 2));
  end

endmodule
