`timescale 1ns/1ps

module xprop_tb;

  localparam int PLANES = xprop_config::PLANES;
  localparam int REPORT_LIMIT = 20;

  logic                    core_clk = 1'b0;
  logic                    fab_clk = 1'b0;
  logic                    mgmt_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    fab_rst_n = 1'b0;
  logic                    mgmt_rst_n = 1'b0;
  logic [PLANES-1:0]       pl_valid = '0;
  logic [296*PLANES-1:0]   pl_cell = '0;
  wire  [PLANES-1:0]       pl_credit;
  wire                     eg_valid;
  logic                    eg_ready = 1'b1;
  wire  [255:0]            eg_data;
  wire  [47:0]             eg_desc;
  wire                     eg_first;
  wire                     eg_last;
  logic                    cfg_req = 1'b0;
  logic                    cfg_write = 1'b0;
  logic [15:0]             cfg_addr = '0;
  logic [31:0]             cfg_wdata = '0;
  wire                     cfg_ack;
  wire  [31:0]             cfg_rdata;
  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  wire  [15:0]             scan_out;

  logic checking = 1'b0;
  int   unknowns = 0;

  // half of 645 ps; the 1 ps time step rounds it up, so the clock runs at 646 ps as in the testbench
  always #0.3225 core_clk = !core_clk;
  always #0.5 fab_clk = !fab_clk;
  always #2.0 mgmt_clk = !mgmt_clk;

  rru dut (.*);

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("XPROP %s is %s at %0.3f ns", name, value, $realtime);
  endfunction

  always @(posedge fab_clk)
    if (checking && $isunknown(pl_credit))
      unknown("pl_credit", $sformatf("%b", pl_credit));

  always @(posedge core_clk)
    if (checking && $isunknown({eg_valid, eg_first, eg_last}))
      unknown("eg_valid, eg_first, eg_last", $sformatf("%b %b %b", eg_valid, eg_first, eg_last));

  always @(posedge mgmt_clk)
    if (checking && $isunknown(cfg_ack))
      unknown("cfg_ack", $sformatf("%b", cfg_ack));

  // eight mgmt cycles cover the minimum length of every reset in every clock
  task automatic hold_reset(input bit core, input bit fab, input bit mgmt);
    if (core) core_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    if (mgmt) mgmt_rst_n = 1'b0;
    repeat (8) @(posedge mgmt_clk);
    checking = 1'b1;
    @(negedge mgmt_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
  endtask

  task automatic read_register(input logic [15:0] address);
    @(negedge mgmt_clk);
    cfg_addr = address;
    cfg_req = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge mgmt_clk);
      if (cfg_ack === 1'b1)
        break;
    end
    @(negedge mgmt_clk);
    cfg_req = 1'b0;
  endtask

  initial begin
    hold_reset(1, 1, 1);
    repeat (300) @(posedge core_clk);
    read_register(16'h0000);
    read_register(16'h0010);

    // each reset alone
    hold_reset(1, 0, 0);
    repeat (100) @(posedge core_clk);
    hold_reset(0, 1, 0);
    repeat (100) @(posedge core_clk);
    hold_reset(0, 0, 1);
    repeat (100) @(posedge core_clk);
    read_register(16'h0000);

    if (unknowns == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown samples", unknowns);
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
