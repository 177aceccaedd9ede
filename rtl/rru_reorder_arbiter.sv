module rru_reorder_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             keep,
  input  logic             jump,
  input  logic [$clog2(WIDTH)-1:0] jump_to,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] negated_masked;
  logic [WIDTH-1:0] negated_any;

  // lowest request above the last grant, else the lowest of all
  assign masked = request & above;
  assign negated_masked = ~masked + WIDTH'(1);
  assign negated_any = ~request + WIDTH'(1);
  assign first_masked = masked & negated_masked;
  assign first_any = request & negated_any;
  assign grant = (masked != '0) ? first_masked : first_any;

  // x ^ -x marks the bits above the lowest set bit of x, so the next mask
  // is formed beside the grant rather than after it. A cycle that also
  // serves a second request elsewhere keeps the turn, or the cycles with a
  // single grant would always favour the same plane.
  always_ff @(posedge clk) begin
    if (reset) begin
      above <= '0;
    end else if (jump) begin
      above <= ~((WIDTH'(1) << jump_to) - WIDTH'(1));
    end else if (request != '0 && !keep) begin
      above <= (masked != '0) ? masked ^ negated_masked : request ^ negated_any;
    end
  end

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  grant_one_hot: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) $onehot0(grant));
  grant_requested: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) (grant & ~request) == '0);

endmodule
