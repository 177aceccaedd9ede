module rru_egress_output #(
  parameter int DEPTH = 6,
  parameter int LATENCY = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   issue_valid,
  input  logic                   issue_first,
  input  logic                   issue_last,
  input  rru_pkg::descriptor_t   issue_descriptor,

  input  logic                   cell_read_valid,
  input  logic [255:0]           cell_read_data,

  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [255:0]           eg_data,
  output logic [47:0]            eg_desc,
  output logic                   eg_first,
  output logic                   eg_last,

  output logic                   beat_done,
  output logic                   event_pkt_out,
  output logic                   event_cell_out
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
    logic        first;
    logic        last;
    descriptor_t descriptor;
  } tag_t;

  typedef struct packed {
    tag_t         tag;
    logic [255:0] data;
  } beat_t;

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [LATENCY-1:0]     tag_valid;
  tag_t [LATENCY-1:0]     tags;
  beat_t                  incoming;
  beat_t [DEPTH-1:0]      entries;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS:0]    count;
  logic                   output_free;
  logic                   in_valid;
  logic                   held;
  logic [INDEX_BITS-1:0]  read_free;
  logic [INDEX_BITS-1:0]  write_free;
  logic [INDEX_BITS-1:0]  write_busy;
  logic [INDEX_BITS:0]    count_free;
  logic [INDEX_BITS:0]    count_busy;
  beat_t                  output_beat;

  // first, last and descriptor travel beside the cell read
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tags <= {tags[LATENCY-2:0], tag_t'({issue_first, issue_last, issue_descriptor})};
  end

  assign incoming.tag = tags[LATENCY-1];
  assign incoming.data = cell_read_data;

  // every next state is prepared for both values of eg_ready, which arrives
  // late and only picks one
  assign output_free = !eg_valid || eg_ready;
  assign in_valid = tag_valid[LATENCY-1];
  assign held = count != '0;

  assign read_free = held ? next_index(read_index) : read_index;
  assign write_free = in_valid && held ? next_index(write_index) : write_index;
  assign write_busy = in_valid ? next_index(write_index) : write_index;
  assign count_free = held ? count + (INDEX_BITS + 1)'(in_valid) - 1'b1 : '0;
  assign count_busy = count + (INDEX_BITS + 1)'(in_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      eg_valid <= 1'b0;
      eg_first <= 1'b0;
      eg_last <= 1'b0;
    end else if (output_free) begin
      read_index <= read_free;
      write_index <= write_free;
      count <= count_free;
      eg_valid <= held || in_valid;
      eg_first <= (held || in_valid) && output_beat.tag.first;
      eg_last <= (held || in_valid) && output_beat.tag.last;
    end else begin
      write_index <= write_busy;
      count <= count_busy;
    end
  end

  // storage is written whether or not the beat bypasses it
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_index] <= incoming;
    end
  end

  assign output_beat = held ? entries[read_index] : incoming;

  always_ff @(posedge clk) begin
    if (output_free) begin
      eg_data <= output_beat.data;
      eg_desc <= output_beat.tag.descriptor;
    end
  end

  // counters see the transfer one cycle late
  assign beat_done = eg_valid && eg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_cell_out <= 1'b0;
      event_pkt_out <= 1'b0;
    end else begin
      event_cell_out <= beat_done;
      event_pkt_out <= beat_done && eg_first;
    end
  end

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = index == INDEX_BITS'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    tag_valid[LATENCY-1] == cell_read_valid);
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    count <= (INDEX_BITS + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    in_valid && held && count == (INDEX_BITS + 1)'(DEPTH) |-> output_free);
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    !eg_valid |-> !eg_first && !eg_last);
  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0)
    eg_valid && !eg_ready |=> eg_valid && $stable(eg_data) && $stable(eg_desc)
    && $stable(eg_first) && $stable(eg_last));

endmodule
