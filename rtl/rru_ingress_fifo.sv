module rru_ingress_fifo
  import rru_pkg::*;
(
  input  logic         fab_clk,
  input  logic         core_clk,
  input  logic         fab_reset,
  input  logic         core_reset,
  input  logic         fab_reset_in_core,
  input  logic         core_reset_in_fab,
  input  logic         scan_en,

  input  logic         pl_valid,
  input  logic [295:0] pl_cell,
  input  stamp_t       stamp,
  input  stamp_step_t  stamp_now,
  output logic         pl_credit,
  output logic         overrun_core,

  input  logic         ready,
  input  logic         read_taken,
  input  logic         read_done,
  output logic         read_valid,
  output logic [39:0]  read_header,
  output logic [255:0] read_payload,
  output stamp_t       read_stamp,
  output logic         read_stale,
  output logic         cells_busy,
  output logic         cells_unread
);

  localparam int DEPTH = 16;
  localparam int READ_DEPTH = 4;
  localparam int READ_BITS = $clog2(READ_DEPTH);
  localparam int WORD_BITS = 296 + STAMP_BITS;

  logic               in_valid;
  logic [WORD_BITS-1:0] in_cell;
  logic [4:0]         sender_credits;
  logic               overrun_now;
  logic               overrun;
  logic [4:0]         write_pointer;
  logic [4:0]         write_next;
  logic [4:0]         write_gray;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   entry_clk;
  logic [WORD_BITS-1:0] storage [DEPTH];

  logic [4:0]         write_gray_core;
  logic [4:0]         read_pointer;
  logic [4:0]         read_next;
  logic [4:0]         read_gray;
  logic               filled;
  logic               pop;
  logic               keep;
  logic [DEPTH-1:0]   read_select;
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] read_cell [READ_DEPTH];
  logic [39:0]        read_cell_next;
  logic [READ_BITS-1:0] read_after_next;
  logic [READ_BITS:0] read_count;
  logic [READ_BITS:0] read_waiting;
  logic [READ_BITS-1:0] read_fill;
  logic [READ_BITS-1:0] read_next_cell;
  logic [READ_BITS-1:0] read_oldest;

  logic [4:0]         write_pointer_core;
  logic [4:0]         unread;
  logic [5:0]         cells_held;
  logic [5:0]         cells_stale;
  logic [5:0]         cells_stale_next;
  logic [5:0]         cells_kept;
  logic [5:0]         scan_index;
  logic [4:0]         scan_unread;
  stamp_t             scan_stamp;
  logic               scan_hit;
  logic               scan_found;

  logic [4:0]         read_gray_fab;
  logic [4:0]         read_pointer_fab;
  logic               ready_fab;
  logic               credit_armed;
  logic [4:0]         credit_limit;
  logic [4:0]         credit_open;
  logic               credit_grant;

  function automatic logic [READ_BITS-1:0] step(input logic [READ_BITS-1:0] index);
    return index == READ_BITS'(READ_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // credits held by the sender, less the cell in the input register
  assign sender_credits = credit_limit - write_pointer - 5'(in_valid);
  assign overrun_now = pl_valid && sender_credits == 5'd0;

  // input register
  // a cell sent without a credit is dropped here, because it would
  // otherwise overwrite the oldest unread entry
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      in_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      in_valid <= pl_valid && !overrun_now;
      overrun <= overrun_now;
    end
  end

  always_ff @(posedge fab_clk) begin
    in_cell <= {stamp, pl_cell};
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
    logic [WORD_BITS-1:0] word;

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

  // the overrun crosses as a level, since one fab cycle outlasts a core
  // cycle, and not as a toggle, which a fab reset would flip falsely
  rru_sync #(
    .WIDTH(1)
  ) u_overrun_sync (
    .clk     (core_clk),
    .data_in (overrun),
    .data_out(overrun_core)
  );

  // read side
  // a core reset keeps the read pointer and discards entries while it lasts,
  // so every credit is still returned once the contexts are ready
  assign read_next = read_pointer + 5'd1;
  assign filled = write_gray_core != read_gray;
  assign pop = filled && !fab_reset_in_core
               && (core_reset || (ready && read_count != (READ_BITS + 1)'(READ_DEPTH)));
  assign keep = pop && !core_reset;

  always_ff @(posedge core_clk) begin
    if (fab_reset_in_core) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // the entry mux is selected by a one-hot copy of the read pointer, which
  // keeps the pointer's decode off the crossing path
  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word |= storage[i] & {WORD_BITS{read_select[i]}};
    end
  end

  // read registers
  // a cell stays in its read register until it leaves the decide stage, so
  // the pop and the register enables come from flops alone and the payload
  // never waits on the late stall
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_count <= '0;
      read_waiting <= '0;
      read_fill <= '0;
      read_next_cell <= '0;
      read_oldest <= '0;
    end else begin
      read_count <= read_count + (READ_BITS + 1)'(keep) - (READ_BITS + 1)'(read_done);
      read_waiting <= read_waiting + (READ_BITS + 1)'(keep) - (READ_BITS + 1)'(read_taken);
      if (keep) begin
        read_fill <= step(read_fill);
      end
      if (read_taken) begin
        read_next_cell <= step(read_next_cell);
      end
      if (read_done) begin
        read_oldest <= step(read_oldest);
      end
    end
  end

  // entries are read only behind the synchronized write pointer
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < READ_DEPTH; j++) begin
      if (keep && read_fill == READ_BITS'(j)) begin
        read_cell[j] <= read_word;
      end
    end
  end

  // header of the next cell to look up
  // a copy is kept in its own register, so the lookup starts from a flop
  assign read_after_next = step(read_next_cell);

  always_ff @(posedge core_clk) begin
    if (read_taken && read_waiting != (READ_BITS + 1)'(1)) begin
      read_cell_next <= read_cell[read_after_next][39:0];
    end else if (keep && (read_taken || read_waiting == '0)) begin
      read_cell_next <= read_word[39:0];
    end
  end

  // the cell in the decide stage is always the oldest one held
  assign read_valid = read_waiting != '0;
  assign read_header = read_cell_next;
  assign read_payload = read_cell[read_oldest][295:40];
  assign read_stamp = read_cell[read_oldest][WORD_BITS-1:296];

  // Oldest cell held on the core side, for the reorder manager's arrival
  // order. A cell still in the FIFO is read into the registers a cycle after
  // it is seen, and its stamp is not read across the crossing before that.
  assign cells_busy = read_count != '0;
  assign cells_unread = read_count == '0 && filled && !fab_reset_in_core;

  // Stale cells, counted from the oldest over the read registers and then the
  // unread entries. Stamps age in that order, so one cell is tested a cycle,
  // the first that is not yet counted. Unread entries lie behind the
  // synchronized write pointer, so their stamps are read like the FIFO's head.
  for (genvar i = 0; i < 5; i++) begin : gen_write_binary
    assign write_pointer_core[i] = ^write_gray_core[4:i];
  end

  assign unread = fab_reset_in_core ? 5'd0 : write_pointer_core - read_pointer;
  assign cells_held = 6'(read_count) + 6'(unread);

  // A hit is registered and counted a cycle later, while the scan goes on
  // with the entry behind it, to keep the count's update off the stamp read.
  // A hit on the oldest cell as it leaves is dropped with it.
  assign scan_index = cells_stale + 6'(scan_found);
  assign scan_unread = 5'(scan_index - 6'(read_count));

  always_comb begin
    if (scan_index < 6'(read_count)) begin
      scan_stamp = read_cell[READ_BITS'(read_oldest + READ_BITS'(scan_index))][WORD_BITS-1:296];
    end else begin
      scan_stamp = storage[4'(read_pointer + scan_unread)][WORD_BITS-1:296];
    end
  end

  assign scan_hit = scan_index < cells_held && stamp_stale(scan_stamp, stamp_now);

  // the oldest cell leaves at read_done, and a fab reset drops the unread ones
  always_comb begin
    cells_stale_next = scan_index;
    if (read_done && cells_stale_next != '0) begin
      cells_stale_next = cells_stale_next - 6'd1;
    end
    cells_kept = 6'(read_count) - 6'(read_done);
    if (fab_reset_in_core && cells_stale_next > cells_kept) begin
      cells_stale_next = cells_kept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cells_stale <= '0;
      scan_found <= 1'b0;
    end else begin
      cells_stale <= cells_stale_next;
      scan_found <= scan_hit && !fab_reset_in_core && !(read_done && scan_index == '0);
    end
  end

  assign read_stale = scan_index != '0;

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

  // checks wait for the first reset of their domain, because the flops hold anything before it
  bit fab_checking;
  bit core_checking;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      fab_checking <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_checking <= 1'b1;
    end
  end

  // a cell sent without a credit would overwrite an unread entry
  no_overflow: assert property (@(posedge fab_clk) disable iff (!fab_checking || fab_reset !== 1'b0)
    !in_valid || write_pointer - read_pointer_fab != 5'd16);

  written_with_credit: assert property (@(posedge fab_clk) disable iff (!fab_checking || fab_reset !== 1'b0)
    !in_valid || credit_limit - write_pointer - 5'd1 < 5'd16);

  taken_when_valid: assert property (@(posedge core_clk) disable iff (!core_checking || core_reset !== 1'b0)
    !read_taken || read_valid);

  done_when_taken: assert property (@(posedge core_clk) disable iff (!core_checking || core_reset !== 1'b0)
    !read_done || read_count != read_waiting);

  stale_cells_held: assert property (@(posedge core_clk) disable iff (!core_checking || core_reset !== 1'b0)
    cells_stale <= cells_held || fab_reset_in_core);

  header_copy: assert property (@(posedge core_clk) disable iff (!core_checking || core_reset !== 1'b0)
    !read_valid || read_cell_next == read_cell[read_next_cell][39:0]);

endmodule
