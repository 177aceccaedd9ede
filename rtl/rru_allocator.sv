module rru_allocator #(
  parameter int PLANES = 4,
  parameter int BANKS = PLANES + 2
) (
  input  logic                                clk,
  input  logic                                reset,

  // offers to the planes
  output logic [PLANES-1:0][1:0]              offer_valid,
  output rru_pkg::slot_t [PLANES-1:0][1:0]    offer_slot,
  input  logic [PLANES-1:0][1:0]              offer_take,
  output logic [10:0]                         free_slots,

  // slots returned by the egress reader
  input  logic                                return_valid,
  input  logic [BANKS-1:0]                    return_bank,
  input  logic [7:0]                          return_address,
  output logic                                return_ready,

  // free lists in the link macros
  input  logic [BANKS-1:0]                    link_busy,
  input  logic [BANKS-1:0]                    bank_crowded,
  input  logic [BANKS-1:0]                    link_cancel,
  input  logic [BANKS-1:0][31:0]              link_read_data,
  output logic [BANKS-1:0]                    list_valid,
  output logic [BANKS-1:0]                    list_urgent,
  output logic [BANKS-1:0]                    list_write,
  output logic [BANKS-1:0][7:0]               list_address,
  output logic [BANKS-1:0][31:0]              list_write_data
);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  import rru_pkg::*;

  // Every bank is a candidate of exactly one plane in each cycle, and the
  // assignment turns every cycle. Where the banks do not divide evenly, some
  // ways stand empty in turn, so that every plane gets every bank as often.
  localparam int WAYS = (BANKS + PLANES - 1) / PLANES;
  localparam int TURN = WAYS * PLANES;
  localparam int PLANE_BITS = PLANES > 1 ? $clog2(PLANES) : 1;
  // free-list nodes of three slots below which a bank is drawn after the others
  localparam int LOW_NODES = 8;

  logic [PLANES-1:0][WAYS-1:0][TURN-1:0]              candidate;
  logic [PLANES-1:0][WAYS-1:0][BANKS-1:0]             way_banks;
  logic [PLANES-1:0][WAYS-1:0]                        way_ready;
  logic [PLANES-1:0][WAYS-1:0][1:0]                   way_rank;
  logic [PLANES-1:0][WAYS-1:0][7:0]                   way_address;
  logic [PLANES-1:0][WAYS-1:0][2:0]                   way_bank;
  logic [PLANES-1:0]                                  stocked;
  logic [PLANES-1:0][PLANES-1:0]                      lend;
  logic [PLANE_BITS-1:0]                              lend_step;
  logic [PLANES-1:0][PLANES-1:0]                      usable;
  logic [PLANES-1:0][PLANES-1:0][WAYS-1:0]            way_take;
  logic [PLANES-1:0][1:0][PLANES-1:0][WAYS-1:0]       fill_way;
  logic [PLANES-1:0][1:0]                             fill;
  logic [PLANES-1:0][1:0][PLANES-1:0][WAYS-1:0]       way_clash;
  logic [PLANES-1:0]                                  spare_valid;
  slot_t [PLANES-1:0]                                 spare_slot;
  logic [PLANES-1:0][PLANES-1:0][WAYS-1:0]            spare_way;
  logic [PLANES-1:0][PLANES-1:0][WAYS-1:0]            spare_clash;
  logic [PLANES-1:0][PLANES-1:0][WAYS-1:0]            spare_usable;
  logic [PLANES-1:0][PLANES-1:0][WAYS-1:0]            spare_prefer;
  logic [PLANES-1:0]                                  spare_fill;
  logic [PLANES-1:0]                                  spare_ready;
  slot_t [PLANES-1:0]                                 spare_next;
  logic [BANKS-1:0]                                   refill_ready;
  logic [BANKS-1:0]                                   nearly_full;
  logic [BANKS-1:0]                                   list_low;
  logic [BANKS-1:0]                                   refill_take;
  logic [PLANES-1:0][BANKS-1:0]                       bank_take;
  logic [BANKS-1:0][7:0]                              refill_address;
  logic [BANKS-1:0]                                   full;
  logic [2:0]                                         take_count;
  logic [2:0]                                         taken;
  logic                                               returned;

  // A plane that holds both offers and its spare uses none of its ways, so
  // they go to the first plane after the lend step that holds no offer at
  // all. A plane drawing alone, or one whose own banks have run dry, then
  // sees the banks of the idle planes too. A plane that still holds an offer
  // can write its next cell, so it borrows nothing and keeps to its own
  // turn. All of it comes from flops.
  always_comb begin
    for (int r = 0; r < PLANES; r++) begin
      stocked[r] = &offer_valid[r] && spare_valid[r];
    end
    lend = '0;
    for (int r = 0; r < PLANES; r++) begin
      for (int i = PLANES - 1; i >= 0; i--) begin
        if (stocked[r] && offer_valid[(r + int'(lend_step) + i) % PLANES] == 2'b00
            && (r + int'(lend_step) + i) % PLANES != r) begin
          lend[r] = '0;
          lend[r][(r + int'(lend_step) + i) % PLANES] = 1'b1;
        end
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int r = 0; r < PLANES; r++) begin
        usable[p][r] = r == p || lend[r][p];
      end
    end
  end

  // Every empty offer of a plane is filled in the same cycle from its own
  // candidates, then from those lent to it. Candidates never share a bank and
  // a plane's ways go to one plane only, so a pool serves one offer a cycle
  // and no slot can be handed out twice. Within that order a bank with a
  // short free list goes after the others, so that one plane's draw does not
  // empty some banks ahead of the rest, and a bank with many queued writes
  // goes last.
  always_comb begin
    for (int r = 0; r < PLANES; r++) begin
      for (int w = 0; w < WAYS; w++) begin
        way_banks[r][w] = candidate[r][w][BANKS-1:0];
        way_ready[r][w] = |(way_banks[r][w] & refill_ready);
        way_rank[r][w] = |(way_banks[r][w] & bank_crowded) ? 2'd2 : |(way_banks[r][w] & list_low) ? 2'd1 : 2'd0;
        way_address[r][w] = '0;
        way_bank[r][w] = encode_bank(way_banks[r][w]);
        for (int b = 0; b < BANKS; b++) begin
          way_address[r][w] |= refill_address[b] & {8{way_banks[r][w][b]}};
        end
      end
    end

    for (int p = 0; p < PLANES; p++) begin
      for (int r = 0; r < PLANES; r++) begin
        for (int w = 0; w < WAYS; w++) begin
          for (int k = 0; k < 2; k++) begin
            way_clash[p][k][r][w] = offer_valid[p][1 - k]
                                    && |(way_banks[r][w] & decode_bank(offer_slot[p][1 - k][10:8]));
          end
        end
      end
    end

    for (int p = 0; p < PLANES; p++) begin
      way_take[p] = '0;
      for (int k = 0; k < 2; k++) begin
        fill_way[p][k] = '0;
        if (!offer_valid[p][k]) begin
          for (int rank = 0; rank < 3; rank++) begin
            for (int i = 0; i < PLANES; i++) begin
              for (int w = 0; w < WAYS; w++) begin
                if (fill_way[p][k] == '0 && usable[p][(p + i) % PLANES] && way_ready[(p + i) % PLANES][w]
                    && !way_take[p][(p + i) % PLANES][w] && !way_clash[p][k][(p + i) % PLANES][w]
                    && way_rank[(p + i) % PLANES][w] == 2'(rank)) begin
                  fill_way[p][k][(p + i) % PLANES][w] = 1'b1;
                end
              end
            end
          end
        end
        way_take[p] |= fill_way[p][k];
        fill[p][k] = |fill_way[p][k];
      end
    end

    // spare slot, loaded only while both offers are held, so that it never
    // competes with an offer's fill for a way. a pool one slot short of full
    // goes first, because a slot returned to a full pool pauses the chase
    for (int p = 0; p < PLANES; p++) begin
      for (int r = 0; r < PLANES; r++) begin
        for (int w = 0; w < WAYS; w++) begin
          spare_clash[p][r][w] = |(way_banks[r][w] & (decode_bank(offer_slot[p][0][10:8])
                                                      | decode_bank(offer_slot[p][1][10:8])));
          spare_usable[p][r][w] = usable[p][r] && &offer_valid[p] && !spare_valid[p] && way_ready[r][w]
                                  && !spare_clash[p][r][w] && way_rank[r][w] != 2'd2;
          spare_prefer[p][r][w] = spare_usable[p][r][w] && |(way_banks[r][w] & nearly_full);
        end
      end
      spare_way[p] = '0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < PLANES; i++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (spare_way[p] == '0 && (pass == 0 ? spare_prefer[p][(p + i) % PLANES][w]
                                                 : spare_usable[p][(p + i) % PLANES][w])) begin
              spare_way[p][(p + i) % PLANES][w] = 1'b1;
            end
          end
        end
      end
      spare_next[p] = spare_slot[p];
      for (int r = 0; r < PLANES; r++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (spare_way[p][r][w]) begin
            spare_next[p] = {way_bank[r][w], way_address[r][w]};
          end
        end
      end
      spare_fill[p] = |spare_way[p];
      spare_ready[p] = spare_valid[p] | spare_fill[p];
    end

    for (int p = 0; p < PLANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_take[p][b] = 1'b0;
        for (int r = 0; r < PLANES; r++) begin
          for (int w = 0; w < WAYS; w++) begin
            bank_take[p][b] |= way_banks[r][w][b] & (way_take[p][r][w] | spare_way[p][r][w]);
          end
        end
      end
    end
    refill_take = '0;
    for (int p = 0; p < PLANES; p++) begin
      refill_take |= bank_take[p];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_pool
    rru_alloc_pool #(
      .LOW_NODES(LOW_NODES)
    ) u_pool (
      .clk            (clk),
      .reset          (reset),
      .refill_take    (refill_take[b]),
      .refill_ready   (refill_ready[b]),
      .nearly_full    (nearly_full[b]),
      .list_low       (list_low[b]),
      .refill_address (refill_address[b]),
      .return_valid   (return_valid & return_bank[b]),
      .return_address (return_address),
      .full           (full[b]),
      .link_busy      (link_busy[b]),
      .link_cancel    (link_cancel[b]),
      .link_read_data (link_read_data[b]),
      .list_valid     (list_valid[b]),
      .list_urgent    (list_urgent[b]),
      .list_write     (list_write[b]),
      .list_address   (list_address[b]),
      .list_write_data(list_write_data[b])
    );
  end

  // a full pool holds the returned slot back for one cycle, which pauses the chase
  assign return_ready = !(|(return_bank & full));

  // offer registers
  // offer_take comes late and may only reach flops, so the spare, or the
  // slot loaded into it in that cycle, replaces a taken offer at the take
  // edge. a take with no spare clears the offer, which is refilled in the
  // next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= '0;
      spare_valid <= '0;
      lend_step <= PLANE_BITS'(PLANES > 1 ? 1 : 0);
      for (int p = 0; p < PLANES; p++) begin
        for (int w = 0; w < WAYS; w++) begin
          candidate[p][w] <= TURN'(1) << (TURN > BANKS ? w * PLANES + p : p * WAYS + w);
        end
      end
    end else begin
      lend_step <= int'(lend_step) >= PLANES - 1 ? PLANE_BITS'(PLANES > 1 ? 1 : 0) : lend_step + 1'b1;
      for (int p = 0; p < PLANES; p++) begin
        for (int k = 0; k < 2; k++) begin
          offer_valid[p][k] <= offer_take[p][k] ? spare_ready[p] : offer_valid[p][k] | fill[p][k];
        end
        spare_valid[p] <= spare_ready[p] && offer_take[p] == 2'b00;
        for (int w = 0; w < WAYS; w++) begin
          candidate[p][w] <= {candidate[p][w][TURN-2:0], candidate[p][w][TURN-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      for (int k = 0; k < 2; k++) begin
        if (offer_take[p][k]) begin
          offer_slot[p][k] <= spare_next[p];
        end
        for (int r = 0; r < PLANES; r++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (fill_way[p][k][r][w]) begin
              offer_slot[p][k] <= {way_bank[r][w], way_address[r][w]};
            end
          end
        end
      end
      if (spare_fill[p]) begin
        spare_slot[p] <= spare_next[p];
      end
    end
  end

  // free slot count, one cycle behind the takes and returns
  always_comb begin
    take_count = '0;
    for (int p = 0; p < PLANES; p++) begin
      take_count += 3'(offer_take[p][0]) + 3'(offer_take[p][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
      returned <= 1'b0;
      free_slots <= 11'(BANKS * BANK_SLOTS);
    end else begin
      taken <= take_count;
      returned <= return_valid & return_ready;
      free_slots <= free_slots - 11'(taken) + 11'(returned);
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      $onehot0(offer_take[p]) && (offer_take[p] & ~offer_valid[p]) == '0);
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      &offer_valid[p] |-> offer_slot[p][0][10:8] != offer_slot[p][1][10:8]);

    // a spare is held only beside two offers, and in a third bank
    assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      spare_valid[p] |-> &offer_valid[p] && spare_slot[p][10:8] != offer_slot[p][0][10:8]
                         && spare_slot[p][10:8] != offer_slot[p][1][10:8]);
  end

  // candidates stay apart and cover every bank, and no slot is offered twice or returned while
  // offered, with every value passed in so that the assertions sample it
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    candidates_apart(way_banks));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    offers_apart(offer_valid, offer_slot, spare_valid, spare_slot));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    return_valid |-> !offered(slot_t'({encode_bank(return_bank), return_address}), offer_valid, offer_slot,
                              spare_valid, spare_slot));

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    free_slots <= 11'(BANKS * BANK_SLOTS));

  function automatic logic candidates_apart(input logic [PLANES*WAYS-1:0][BANKS-1:0] banks);
    logic [BANKS-1:0] covered;
    candidates_apart = 1'b1;
    covered = '0;
    for (int p = 0; p < PLANES * WAYS; p++) begin
      if (!$onehot0(banks[p])) begin
        candidates_apart = 1'b0;
      end
      covered |= banks[p];
      for (int q = p + 1; q < PLANES * WAYS; q++) begin
        if (|(banks[p] & banks[q])) begin
          candidates_apart = 1'b0;
        end
      end
    end
    if (covered != '1) begin
      candidates_apart = 1'b0;
    end
  endfunction

  // a plane's spare counts as its third offer
  function automatic logic offers_apart(input logic [PLANES-1:0][1:0] valid,
                                        input slot_t [PLANES-1:0][1:0] slots,
                                        input logic [PLANES-1:0] spares_valid,
                                        input slot_t [PLANES-1:0] spares);
    offers_apart = 1'b1;
    for (int i = 0; i < 3 * PLANES; i++) begin
      for (int j = i + 1; j < 3 * PLANES; j++) begin
        if (held(i, valid, spares_valid) && held(j, valid, spares_valid)
            && slot_of(i, slots, spares) == slot_of(j, slots, spares)) begin
          offers_apart = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic offered(input slot_t slot, input logic [PLANES-1:0][1:0] valid,
                                   input slot_t [PLANES-1:0][1:0] slots,
                                   input logic [PLANES-1:0] spares_valid,
                                   input slot_t [PLANES-1:0] spares);
    offered = 1'b0;
    for (int i = 0; i < 3 * PLANES; i++) begin
      if (held(i, valid, spares_valid) && slot_of(i, slots, spares) == slot) begin
        offered = 1'b1;
      end
    end
  endfunction

  function automatic logic held(input int index, input logic [PLANES-1:0][1:0] valid,
                                input logic [PLANES-1:0] spares_valid);
    return index % 3 == 2 ? spares_valid[index / 3] : valid[index / 3][index % 3];
  endfunction

  function automatic slot_t slot_of(input int index, input slot_t [PLANES-1:0][1:0] slots,
                                    input slot_t [PLANES-1:0] spares);
    return index % 3 == 2 ? spares[index / 3] : slots[index / 3][index % 3];
  endfunction

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    lowest = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        lowest = '0;
        lowest[w] = 1'b1;
      end
    end
  endfunction

  function automatic logic [BANKS-1:0] decode_bank(input logic [2:0] bank);
    for (int b = 0; b < BANKS; b++) begin
      decode_bank[b] = bank == 3'(b);
    end
  endfunction

  function automatic logic [2:0] encode_bank(input logic [BANKS-1:0] onehot);
    encode_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (onehot[b]) begin
        encode_bank = 3'(b);
      end
    end
  endfunction

endmodule
