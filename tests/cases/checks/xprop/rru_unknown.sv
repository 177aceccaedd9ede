module rru #(
  parameter int PLANES = 4
) (
  input  logic                  core_clk,
  input  logic                  fab_clk,
  input  logic                  mgmt_clk,
  input  logic                  core_rst_n,
  input  logic                  fab_rst_n,
  input  logic                  mgmt_rst_n,
  input  logic [PLANES-1:0]     pl_valid,
  input  logic [296*PLANES-1:0] pl_cell,
  output logic [PLANES-1:0]     pl_credit,
  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [255:0]          eg_data,
  output logic [47:0]           eg_desc,
  output logic                  eg_first,
  output logic                  eg_last,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic core_reset;
  logic fab_reset;
  logic mgmt_reset;
  logic [PLANES-1:0] grant;

  rru_reset_sync u_core_reset (.clk(core_clk), .reset_n(core_rst_n), .reset(core_reset));
  rru_reset_sync u_fab_reset (.clk(fab_clk), .reset_n(fab_rst_n), .reset(fab_reset));
  rru_reset_sync u_mgmt_reset (.clk(mgmt_clk), .reset_n(mgmt_rst_n), .reset(mgmt_reset));

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      grant <= '0;
    end else begin
      grant <= pl_valid;
    end
  end

  assign pl_credit = grant;

  always_ff @(posedge core_clk) begin
    eg_valid <= eg_ready && !eg_valid;
  end

  assign eg_first = eg_valid;
  assign eg_last = eg_valid;
  assign eg_data = '0;
  assign eg_desc = '0;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req && !cfg_ack;
    end
  end

  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
