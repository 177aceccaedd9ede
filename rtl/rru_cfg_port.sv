module rru_cfg_port (
  input  logic        mgmt_clk,
  input  logic        core_clk,
  input  logic        mgmt_reset,
  input  logic        core_reset,
  input  logic        mgmt_reset_in_core,
  input  logic        core_reset_in_mgmt,

  // register port, mgmt_clk
  input  logic        cfg_req,
  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // access toward the registers, core_clk
  output logic        access,
  output logic        access_write,
  output logic [13:0] access_word,
  output logic [23:0] access_data,
  input  logic [31:0] read_data
);

  logic busy;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic issued;
  logic start;
  logic finish;
  logic core_idle;

  // mgmt side, capture then request
  assign start = cfg_req && !busy && !cfg_ack;
  assign finish = busy && request && acknowledge_sync && !core_reset_in_mgmt;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      busy <= 1'b0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= finish;
      if (finish) begin
        busy <= 1'b0;
        request <= 1'b0;
      end else begin
        busy <= busy || start;
        request <= request || (busy && !acknowledge_sync);
      end
    end
  end

  // these flops feed the core side directly and stay still while busy, and
  // address bits [1:0] and data above bit 23 are never used
  always_ff @(posedge mgmt_clk) begin
    if (start) begin
      access_write <= cfg_write;
      access_word <= cfg_addr[15:2];
      access_data <= cfg_wdata[23:0];
    end
  end

  // read data sampled from the core side while its acknowledge holds it
  always_ff @(posedge mgmt_clk) begin
    cfg_rdata <= (finish && !mgmt_reset) ? read_data : 32'd0;
  end

  rru_sync u_acknowledge_sync (
    .clk     (mgmt_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // core side, one access per rising request
  rru_sync u_request_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  assign core_idle = core_reset || mgmt_reset_in_core || !request_sync;
  assign access = !core_idle && !issued;

  always_ff @(posedge core_clk) begin
    if (core_idle) begin
      issued <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      issued <= 1'b1;
      acknowledge <= issued;
    end
  end

  // checks wait for the first reset of their domain, because the flops hold
  // anything before it
  bit mgmt_checking;
  bit core_checking;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      mgmt_checking <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_checking <= 1'b1;
    end
  end

  ack_one_cycle: assert property (@(posedge mgmt_clk) disable iff (!mgmt_checking)
    cfg_ack |=> !cfg_ack);
  ack_not_in_reset: assert property (@(posedge mgmt_clk) disable iff (!mgmt_checking)
    mgmt_reset || core_reset_in_mgmt |=> !cfg_ack);
  access_one_cycle: assert property (@(posedge core_clk) disable iff (!core_checking)
    access |=> !access);

endmodule
