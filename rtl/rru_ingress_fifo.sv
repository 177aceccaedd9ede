module rru_ingress_fifo (
  input  logic         fab_clk,
  input  logic         core_clk,
  input  logic         fab_reset,
  input  logic         core_reset,
  input  logic         fab_reset_in_core,
  input  logic         core_reset_in_fab,
  input  logic         scan_en,

  input  logic         pl_valid,
  input  logic [295:0] pl_cell,
  output logic         pl_credit,

  input  logic         ready,
  input  logic         read_taken,
  output logic         read_valid,
  output logic [295:0] read_cell
);

  localparam int DEPTH = 16;

  logic               in_valid;
  logic [295:0]       in_cell;
  logic [4:0]         write_pointer;
  logic [4:0]         write_next;
  logic [4:0]         write_gray;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   entry_clk;
  logic [295:0]       storage [DEPTH];

  logic [4:0]         write_gray_core;
  logic [4:0]         read_pointer;
  logic [4:0]         read_next;
  logic [4:0]         read_gray;
  logic               filled;
  logic               pop;
  logic               keep;
  logic [295:0]       held [2];
  logic [1:0]         held_count;
  logic               held_write;
  logic               held_read;

  logic [4:0]         read_gray_fab;
  logic [4:0]         read_pointer_fab;
  logic               ready_fab;
  logic               credit_armed;
  logic [4:0]         credit_limit;
  logic [4:0]         credit_open;
  logic               credit_grant;

  // input register
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pl_valid;
    end
  end

  always_ff @(posedge fab_clk) begin
    in_cell <= pl_cell;
  end

  // write side
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (in_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [295:0] word;

    assign write_select[i] = in_valid && write_pointer[3:0] == 4'(i);

    rru_clock_gate u_gate (
      .clk        (fab_clk),
      .enable     (write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= in_cell;
    end

    assign storage[i] = word;
  end

  // pointers across
  rru_sync #(
    .WIDTH(5)
  ) u_write_sync (
    .clk     (core_clk),
    .data_in (write_gray),
    .data_out(write_gray_core)
  );

  rru_sync #(
    .WIDTH(5)
  ) u_read_sync (
    .clk     (fab_clk),
    .data_in (read_gray),
    .data_out(read_gray_fab)
  );

  rru_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk     (fab_clk),
    .data_in (ready),
    .data_out(ready_fab)
  );

  // read side
  // a core reset keeps the read pointer and discards entries while it lasts,
  // so every credit is still returned once the contexts are ready
  assign read_next = read_pointer + 5'd1;
  assign filled = write_gray_core != read_gray;
  assign pop = filled && !fab_reset_in_core && (core_reset || (ready && held_count != 2'd2));
  assign keep = pop && !core_reset;

  always_ff @(posedge core_clk) begin
    if (fab_reset_in_core) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // two read registers
  // the read goes on while the context stage stalls, and its enable comes
  // from flops alone, because the stall is decided late in the cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held_count <= '0;
      held_write <= 1'b0;
      held_read <= 1'b0;
    end else begin
      held_count <= held_count + 2'(keep) - 2'(read_taken);
      held_write <= held_write ^ keep;
      held_read <= held_read ^ read_taken;
    end
  end

  // entries are read only behind the synchronized write pointer
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < 2; j++) begin
      if (keep && held_write == 1'(j)) begin
        held[j] <= storage[read_pointer[3:0]];
      end
    end
  end

  assign read_valid = held_count != 2'd0;
  assign read_cell = held[held_read];

  // credit return
  for (genvar i = 0; i < 5; i++) begin : gen_binary
    assign read_pointer_fab[i] = ^read_gray_fab[4:i];
  end

  assign credit_open = read_pointer_fab + 5'd16 - credit_limit;
  assign credit_grant = credit_armed && ready_fab && !core_reset_in_fab && credit_open != 5'd0;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      credit_armed <= 1'b0;
      credit_limit <= '0;
      pl_credit <= 1'b0;
    end else begin
      credit_armed <= credit_armed || read_gray_fab == 5'd0;
      credit_limit <= credit_limit + 5'(credit_grant);
      pl_credit <= credit_grant;
    end
  end

  // a cell sent without a credit would overwrite an unread entry
  no_overflow: assert property (@(posedge fab_clk) disable iff (fab_reset !== 1'b0)
    !in_valid || write_pointer - read_pointer_fab != 5'd16);

  taken_when_valid: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !read_taken || read_valid);

endmodule
