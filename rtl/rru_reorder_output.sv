module rru_reorder_output #(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              older_valid,
  input  rru_pkg::release_t older,
  input  logic              newer_offer,
  input  logic              newer_valid,
  input  rru_pkg::release_t newer,
  output logic [3:0]        count_base,
  output logic              release_valid,
  input  logic              release_ready,
  output rru_pkg::release_t release_packet
);

  rru_pkg::release_t entry [DEPTH];
  logic [3:0]        count;
  logic              pop;
  logic [3:0]        base;
  logic [3:0]        newer_place;
  logic [3:0]        count_next;

  assign pop = release_valid && release_ready;
  assign base = count - 4'(pop);
  assign newer_place = base + 4'(older_valid);
  assign count_base = newer_place;
  assign count_next = newer_valid ? newer_place + 4'd1 : newer_place;
  assign release_valid = count != '0;
  assign release_packet = entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // the head stays in entry 0, so the outputs come straight from flops
  //
  // an offered newer item is written into the first free entry even when it
  // is not kept, because newer_valid arrives late, and only the count waits
  // for it
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (newer_offer && newer_place == 4'(i)) begin
        entry[i] <= newer;
      end else if (older_valid && base == 4'(i)) begin
        entry[i] <= older;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  newer_offered: assert property (@(posedge clk) disable iff (reset) newer_valid |-> newer_offer);
  no_overflow: assert property (@(posedge clk) disable iff (reset) count_next <= 4'(DEPTH));
  release_held: assert property (@(posedge clk) disable iff (reset)
    release_valid && !release_ready |=> release_valid && $stable(release_packet));

endmodule
