module rru_reorder_bank #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        store_offer,
  input  logic        store_valid,
  input  logic [7:0]  store_address,
  input  logic [26:0] store_data,
  output logic        store_room,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_address,
  output logic        bypass,
  output logic [26:0] bypass_data,
  output logic [26:0] read_data
);


  logic [DEPTH-1:0] valid;
  logic [7:0]       address [DEPTH];
  logic [26:0]      data [DEPTH];
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] drain;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] valid_next;
  logic             read;
  logic             write;
  logic [7:0]       drain_address;
  logic [26:0]      drain_data;
  logic [DEPTH-1:0] kept;
  logic [2:0]       fill_kept;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup and bypass
  always_comb begin
    bypass_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = lookup_valid && valid[i] && address[i] == lookup_address;
      bypass_data = bypass_data | (hit[i] ? data[i] : '0);
    end
  end

  assign bypass = hit != '0;

  // every lookup reads the macro, so its address never waits for the
  // compare, and a queue hit replaces the read data and drops the entry,
  // which is dead once read, so addresses in the queue stay unique
  assign pending = valid & ~hit;
  assign drain = valid & (~valid + DEPTH'(1));
  assign free = ~valid & (valid + DEPTH'(1));
  assign read = lookup_valid;
  assign write = !lookup_valid && valid != '0;

  always_comb begin
    drain_address = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_address = drain_address | (drain[i] ? address[i] : '0);
      drain_data = drain_data | (drain[i] ? data[i] : '0);
    end
  end

  // queue state, the late store decision picking last
  assign kept = pending & ~(write ? drain : '0);
  assign valid_next = kept | (store_valid ? free : '0);

  always_comb begin
    fill_kept = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fill_kept = fill_kept + 3'(kept[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      store_room <= 1'b1;
    end else begin
      valid <= valid_next;
      store_room <= store_valid ? fill_kept <= 3'(DEPTH - 3) : fill_kept <= 3'(DEPTH - 2);
    end
  end

  // an offered entry is written into the free slot at once, and only its
  // valid bit waits for the late decision to store it
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (store_offer && free[i]) begin
        address[i] <= store_address;
        data[i] <= store_data;
      end
    end
  end

  // macro, reads first
  rru_sram_256x32 u_sram (
    .clk       (clk),
    .enable    (read || write),
    .write     (write),
    .address   (read ? lookup_address : drain_address),
    .write_data({5'b0, drain_data}),
    .read_data (macro_data)
  );

  assign read_data = macro_data[26:0];

  store_has_space: assert property (@(posedge clk) disable iff (reset) store_valid |-> free != '0);
  store_offered: assert property (@(posedge clk) disable iff (reset) store_valid |-> store_offer);
  single_hit: assert property (@(posedge clk) disable iff (reset) $onehot0(hit));
  for (genvar i = 0; i < DEPTH; i++) begin : gen_check
    store_unique: assert property (@(posedge clk) disable iff (reset)
      store_valid && pending[i] |-> address[i] != store_address);
  end

endmodule
