module rru_sram_ctx (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({46{1'b1}})
  );

endmodule
