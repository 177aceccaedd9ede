module rru_reorder_queue #(
  parameter int DEPTH = 8,
  parameter bit DISCARDS = 1'b0
) (
  input  logic              clk,
  input  logic              reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              older_valid,
  input  rru_pkg::release_t older,
  input  logic              middle_valid,
  input  rru_pkg::release_t middle,
  input  logic              newer_offer,
  input  logic              newer_valid,
  input  rru_pkg::release_t newer,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              pop,
  output logic [3:0]        held,
  output logic              newer_kept,
  output logic              head_valid,
  output logic              next_held,
  output rru_pkg::release_t head
);

  // A release item is stored without its discard flag, which is low, and a
  // discard item with only the head and cell count that the egress chase reads.
  localparam int WORD_BITS = DISCARDS ? $bits(rru_pkg::slot_t) + 8 : $bits(rru_pkg::release_t) - 1;

  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [WORD_BITS-1:0] older_word;
  logic [WORD_BITS-1:0] middle_word;
  logic [WORD_BITS-1:0] newer_word;
  logic [3:0]        count;
  logic [3:0]        base;
  logic [3:0]        middle_place;
  logic [3:0]        newer_place;

  // an offered newer item is written into the first free entry even when it
  // is not kept, and the late keep decision is only registered, so it joins
  // the count a cycle later
  assign count = held + 4'(newer_kept);
  assign base = count - 4'(pop);
  assign middle_place = base + 4'(older_valid);
  assign newer_place = middle_place + 4'(middle_valid);
  assign head_valid = held != '0 || newer_kept;
  assign next_held = newer_place != '0;

  if (DISCARDS) begin : gen_discard_words
    assign older_word = {older.head, older.cells_minus_one};
    assign middle_word = {middle.head, middle.cells_minus_one};
    assign newer_word = {newer.head, newer.cells_minus_one};

    always_comb begin
      head = '0;
      head.discard = 1'b1;
      {head.head, head.cells_minus_one} = entry[0];
    end
  end else begin : gen_release_words
    assign older_word = older[WORD_BITS-1:0];
    assign middle_word = middle[WORD_BITS-1:0];
    assign newer_word = newer[WORD_BITS-1:0];
    assign head = {1'b0, entry[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      newer_kept <= 1'b0;
    end else begin
      held <= newer_place;
      newer_kept <= newer_valid;
    end
  end

  // the head stays in entry 0, so the outputs come straight from flops
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (newer_offer && newer_place == 4'(i)) begin
        entry[i] <= newer_word;
      end else if (middle_valid && middle_place == 4'(i)) begin
        entry[i] <= middle_word;
      end else if (older_valid && base == 4'(i)) begin
        entry[i] <= older_word;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  newer_offered: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) newer_valid |-> newer_offer);
  no_overflow: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    newer_place + 4'(newer_valid) <= 4'(DEPTH));
  pop_held: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) pop |-> head_valid);

endmodule
