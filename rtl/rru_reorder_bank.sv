module rru_reorder_bank #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]        store_offer,
  input  logic [1:0]        store_valid,
  input  logic [1:0][7:0]   store_address,
  input  logic [1:0][26:0]  store_data,
  input  logic        store_pair,
  output logic        store_room,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_address,
  output logic        bypass,
  output logic [26:0] bypass_data,
  output logic [26:0] read_data
);

  logic [DEPTH-1:0] valid;
  logic [1:0][DEPTH-1:0] offered;
  logic [1:0]       offered_kept;
  logic [DEPTH-1:0] drain;
  logic [7:0]       address [DEPTH];
  logic [26:0]      data [DEPTH];
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_second;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] valid_next;
  logic             read;
  logic             write;
  logic [7:0]       drain_address;
  logic [26:0]      drain_data;
  logic [DEPTH-1:0] taken;
  logic [3:0]       fill;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup and bypass
  // the data mux leaves out lookup_valid, which arrives late, because valid
  // addresses are unique and the data is used only on a hit
  always_comb begin
    bypass_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = valid[i] && address[i] == lookup_address;
      hit[i] = lookup_valid && match[i];
      bypass_data = bypass_data | (match[i] ? data[i] : '0);
    end
  end

  assign bypass = hit != '0;

  // every lookup reads the macro, so its address never waits for the
  // compare, and a queue hit replaces the read data and drops the entry,
  // which is dead once read, so addresses in the queue stay unique
  assign read = lookup_valid;
  assign write = !lookup_valid && drain != '0;

  always_comb begin
    drain_address = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_address = drain_address | (drain[i] ? address[i] : '0);
      drain_data = drain_data | (drain[i] ? data[i] : '0);
    end
  end

  // An offered entry is written into a free slot at once, and the late
  // decision to keep it is registered and sets its valid bit a cycle later.
  // The slot counts as taken meanwhile. A lookup cannot reach it before,
  // because its source requests the release only after the store.
  assign kept = (offered_kept[0] ? offered[0] : '0) | (offered_kept[1] ? offered[1] : '0);
  assign taken = valid | kept;
  assign free = ~taken & (taken + DEPTH'(1));
  assign free_second = ~(taken | free) & ((taken | free) + DEPTH'(1));
  assign valid_next = (valid & ~hit & ~(write ? drain : '0)) | kept;

  // Room is counted without this cycle's hits and writes, so it can lag.
  // The reports granted in the cycle that reads it and in the one before are
  // not in the fill either. Two stores granted in one cycle therefore close
  // the queue for the next, and at most three arrive on a fill of 9.
  always_comb begin
    fill = 4'(store_offer[0]) + 4'(store_offer[1]);
    for (int i = 0; i < DEPTH; i++) begin
      fill = fill + 4'(taken[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      offered_kept <= '0;
      drain <= '0;
      store_room <= 1'b1;
    end else begin
      valid <= valid_next;
      offered_kept <= store_valid;
      drain <= valid_next & (~valid_next + DEPTH'(1));
      store_room <= fill <= 4'(DEPTH - 3) && !store_pair;
    end
  end

  always_ff @(posedge clk) begin
    offered[0] <= store_offer[0] ? free : '0;
    offered[1] <= store_offer[1] ? (store_offer[0] ? free_second : free) : '0;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (store_offer[0] && free[i]) begin
        address[i] <= store_address[0];
        data[i] <= store_data[0];
      end else if (store_offer[1] && (store_offer[0] ? free_second[i] : free[i])) begin
        address[i] <= store_address[1];
        data[i] <= store_data[1];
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

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  store_has_space: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    (!store_valid[0] || free != '0) && (!store_valid[1] || (store_offer[0] ? free_second : free) != '0));
  store_offered: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) (store_valid & ~store_offer) == '0);
  single_hit: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) $onehot0(hit));
  drain_valid: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) (drain & ~valid) == '0);
  for (genvar i = 0; i < DEPTH; i++) begin : gen_check
    store_unique: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      taken[i] && !hit[i] |-> !(store_valid[0] && address[i] == store_address[0])
                              && !(store_valid[1] && address[i] == store_address[1]));
    offered_not_looked_up: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
      kept[i] && lookup_valid |-> address[i] != lookup_address);
  end

endmodule
