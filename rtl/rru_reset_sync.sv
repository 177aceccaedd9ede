module rru_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic release1;
  logic release2;
  logic hold1;
  logic hold2;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
    end else begin
      release1 <= 1'b1;
      release2 <= release1;
    end
  end

  // two plain stages make assertion synchronous as well, so no register
  // sees the reset change inside its setup window
  always_ff @(posedge clk) begin
    hold1 <= release2;
    hold2 <= hold1;
  end

  assign reset = !hold2;

endmodule
