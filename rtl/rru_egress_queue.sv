module rru_egress_queue #(
  parameter int BANKS = 6,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             slice,

  input  logic                   release_valid,
  output logic                   release_ready,
  input  rru_pkg::release_t      release_packet,

  output logic                   front_valid,
  input  logic                   front_take,
  output logic                   front_discard,
  output logic [7:0]             front_address,
  output logic [BANKS-1:0]       front_bank,
  output logic [7:0]             front_cells_minus_one,
  output rru_pkg::descriptor_t   front_descriptor,
  output logic                   discards_queued
);

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  import rru_pkg::*;

  typedef struct packed {
    logic             discard;
    logic [7:0]       address;
    logic [BANKS-1:0] bank;
    logic [7:0]       cells_minus_one;
    descriptor_t      descriptor;
  } packet_t;

  localparam int INDEX_BITS = $clog2(DEPTH);

  packet_t [DEPTH-1:0]   entries;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  packet_t               incoming;
  packet_t               front;
  logic                  bypass;
  logic                  push;
  logic                  pop;
  logic [INDEX_BITS:0]   discards;
  logic                  discard_taken;

  // descriptor built on arrival
  always_comb begin
    incoming.discard = release_packet.discard;
    incoming.address = release_packet.head[7:0];
    for (int b = 0; b < BANKS; b++) begin
      incoming.bank[b] = release_packet.head[10:8] == 3'(b);
    end
    incoming.cells_minus_one = release_packet.cells_minus_one;
    incoming.descriptor.plane = release_packet.plane;
    incoming.descriptor.cells = 9'(release_packet.cells_minus_one) + 9'd1;
    incoming.descriptor.length = {1'b0, release_packet.cells_minus_one, 5'd0}
                                 + 14'(release_packet.last_bytes);
    incoming.descriptor.sequence_number = release_packet.sequence_number;
    incoming.descriptor.source = {slice, release_packet.source};
  end

  // an empty queue hands the release straight to the chase
  assign release_ready = count != (INDEX_BITS + 1)'(DEPTH);
  assign front_valid = count != '0 || release_valid;
  assign front = count != '0 ? entries[read_index] : incoming;
  assign bypass = count == '0 && front_take;
  assign push = release_valid && release_ready && !bypass;
  assign pop = front_take && count != '0;

  assign front_discard = front.discard;
  assign front_address = front.address;
  assign front_bank = front.bank;
  assign front_cells_minus_one = front.cells_minus_one;
  assign front_descriptor = front.descriptor;
  // a discard counts until a cycle after the chase takes it, when the
  // chase's own flag has caught up
  assign discards_queued = discards != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      discards <= '0;
      discard_taken <= 1'b0;
    end else begin
      discard_taken <= pop && front.discard;
      discards <= discards + (INDEX_BITS + 1)'(push && incoming.discard)
                  - (INDEX_BITS + 1)'(discard_taken);
      read_index <= read_index + INDEX_BITS'(pop);
      write_index <= write_index + INDEX_BITS'(push);
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= incoming;
    end
  end

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    front_take |-> front_valid);

endmodule
