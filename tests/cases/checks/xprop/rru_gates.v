module rru (core_clk, fab_clk, mgmt_clk, core_rst_n, fab_rst_n, mgmt_rst_n, pl_valid, pl_cell, pl_credit,
  eg_valid, eg_ready, eg_data, eg_desc, eg_first, eg_last, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack,
  cfg_rdata, scan_en, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input mgmt_clk;
  input core_rst_n;
  input fab_rst_n;
  input mgmt_rst_n;
  input [3:0] pl_valid;
  input [1183:0] pl_cell;
  output [3:0] pl_credit;
  output eg_valid;
  input eg_ready;
  output [255:0] eg_data;
  output [47:0] eg_desc;
  output eg_first;
  output eg_last;
  input cfg_req;
  input cfg_write;
  input [15:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire tie_hi;
  wire core_q1n, core_q1, core_reset;
  wire fab_q1n, fab_q1, fab_reset, fab_run;
  wire mgmt_q1n, mgmt_q1, mgmt_reset;
  wire eg_qn, eg_idle, eg_next;
  wire ack_qn, ack_idle, ack_next;
  wire [3:0] credit_qn, credit_next;

  TIEHIx1_ASAP7_75t_R tie (.H(tie_hi));

  DFFASRHQNx1_ASAP7_75t_R core_sync1 (.QN(core_q1n), .D(tie_hi), .RESETN(core_rst_n), .SETN(tie_hi), .CLK(core_clk));
  INVx1_ASAP7_75t_R core_sync_inv (.Y(core_q1), .A(core_q1n));
  DFFASRHQNx1_ASAP7_75t_L core_sync2 (.QN(core_reset), .D(core_q1), .RESETN(core_rst_n), .SETN(tie_hi), .CLK(core_clk));
  DFFASRHQNx1_ASAP7_75t_R fab_sync1 (.QN(fab_q1n), .D(tie_hi), .RESETN(fab_rst_n), .SETN(tie_hi), .CLK(fab_clk));
  INVx1_ASAP7_75t_R fab_sync_inv (.Y(fab_q1), .A(fab_q1n));
  DFFASRHQNx1_ASAP7_75t_R fab_sync2 (.QN(fab_reset), .D(fab_q1), .RESETN(fab_rst_n), .SETN(tie_hi), .CLK(fab_clk));
  DFFASRHQNx1_ASAP7_75t_R mgmt_sync1 (.QN(mgmt_q1n), .D(tie_hi), .RESETN(mgmt_rst_n), .SETN(tie_hi), .CLK(mgmt_clk));
  INVx1_ASAP7_75t_R mgmt_sync_inv (.Y(mgmt_q1), .A(mgmt_q1n));
  DFFASRHQNx1_ASAP7_75t_R mgmt_sync2 (.QN(mgmt_reset), .D(mgmt_q1), .RESETN(mgmt_rst_n), .SETN(tie_hi), .CLK(mgmt_clk));

  NOR2xp33_ASAP7_75t_SL eg_gate (.Y(eg_idle), .A(eg_valid), .B(core_reset));
  AND2x2_ASAP7_75t_R eg_and (.Y(eg_next), .A(eg_ready), .B(eg_idle));
  DFFHQNx1_ASAP7_75t_R eg_reg (.QN(eg_qn), .D(eg_next), .CLK(core_clk));
  INVx1_ASAP7_75t_R eg_inv (.Y(eg_valid), .A(eg_qn));
  BUFx2_ASAP7_75t_R eg_first_buf (.Y(eg_first), .A(eg_valid));
  BUFx2_ASAP7_75t_R eg_last_buf (.Y(eg_last), .A(eg_valid));

  NOR2xp33_ASAP7_75t_R ack_gate (.Y(ack_idle), .A(cfg_ack), .B(mgmt_reset));
  AND2x2_ASAP7_75t_R ack_and (.Y(ack_next), .A(cfg_req), .B(ack_idle));
  DFFHQNx1_ASAP7_75t_R ack_reg (.QN(ack_qn), .D(ack_next), .CLK(mgmt_clk));
  INVx1_ASAP7_75t_R ack_inv (.Y(cfg_ack), .A(ack_qn));

  INVx1_ASAP7_75t_R fab_run_inv (.Y(fab_run), .A(fab_reset));
  AND2x2_ASAP7_75t_R credit_and0 (.Y(credit_next[0]), .A(pl_valid[0]), .B(fab_run));
  AND2x2_ASAP7_75t_R credit_and1 (.Y(credit_next[1]), .A(pl_valid[1]), .B(fab_run));
  AND2x2_ASAP7_75t_R credit_and2 (.Y(credit_next[2]), .A(pl_valid[2]), .B(fab_run));
  AND2x2_ASAP7_75t_R credit_and3 (.Y(credit_next[3]), .A(pl_valid[3]), .B(fab_run));
  DFFHQNx1_ASAP7_75t_R credit_reg0 (.QN(credit_qn[0]), .D(credit_next[0]), .CLK(fab_clk));
  DFFHQNx1_ASAP7_75t_R credit_reg1 (.QN(credit_qn[1]), .D(credit_next[1]), .CLK(fab_clk));
  DFFHQNx1_ASAP7_75t_R credit_reg2 (.QN(credit_qn[2]), .D(credit_next[2]), .CLK(fab_clk));
  DFFHQNx1_ASAP7_75t_R credit_reg3 (.QN(credit_qn[3]), .D(credit_next[3]), .CLK(fab_clk));
  INVx1_ASAP7_75t_R credit_inv0 (.Y(pl_credit[0]), .A(credit_qn[0]));
  INVx1_ASAP7_75t_R credit_inv1 (.Y(pl_credit[1]), .A(credit_qn[1]));
  INVx1_ASAP7_75t_R credit_inv2 (.Y(pl_credit[2]), .A(credit_qn[2]));
  INVx1_ASAP7_75t_R credit_inv3 (.Y(pl_credit[3]), .A(credit_qn[3]));

  assign eg_data = 256'b0;
  assign eg_desc = 48'b0;
  assign cfg_rdata = 32'b0;
  assign scan_out = 16'b0;
endmodule
