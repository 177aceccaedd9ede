module rru_egress #(
  parameter int BANKS = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [1:0]                    slice,

  // released packets and discard chases
  input  logic                          release_valid,
  output logic                          release_ready,
  input  rru_pkg::release_t             release_packet,
  output logic                          discard_held,

  // chase toward the cell buffer
  output logic [BANKS-1:0]              chase_next_select,
  output logic [7:0]                    chase_next_address,
  output logic [BANKS-1:0]              chase_early_select,
  output logic [7:0]                    chase_early_address,
  output logic [BANKS-1:0]              chase_select,
  output logic                          chase_cell,
  output logic [BANKS-1:0]              chase_safe,
  output logic [BANKS-1:0]              chase_busy,
  input  logic [BANKS-1:0][31:0]        link_read_data,
  input  logic                          cell_read_valid,
  input  logic [255:0]                  cell_read_data,

  // slot return to the allocator
  output logic                          return_valid,
  output logic [BANKS-1:0]              return_bank,
  output logic [7:0]                    return_address,
  input  logic                          return_ready,

  // egress port
  output logic                          eg_valid,
  input  logic                          eg_ready,
  output logic [255:0]                  eg_data,
  output logic [47:0]                   eg_desc,
  output logic                          eg_first,
  output logic                          eg_last,

  output logic                          event_pkt_out,
  output logic                          event_cell_out
);

  import rru_pkg::*;

  // four cycles from a chase read to the read mux and six from a credit taken
  // to its return, so seven credits keep one beat a cycle and hold every read
  // in flight when eg_ready falls
  localparam int READ_LATENCY = 4;
  localparam int FIFO_DEPTH = 6;

  logic             front_valid;
  logic             front_take;
  logic             front_discard;
  logic [7:0]       front_address;
  logic [BANKS-1:0] front_bank;
  logic [7:0]       front_cells_minus_one;
  descriptor_t      front_descriptor;
  logic             issue_valid;
  logic             issue_first;
  logic             issue_last;
  descriptor_t      issue_descriptor;
  logic             beat_done;
  logic             discards_queued;
  logic             discard_busy;

  rru_egress_queue #(
    .BANKS(BANKS),
    .DEPTH(4)
  ) u_queue (
    .clk                  (clk),
    .reset                (reset),
    .slice                (slice),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_packet       (release_packet),
    .front_valid          (front_valid),
    .front_take           (front_take),
    .front_discard        (front_discard),
    .front_address        (front_address),
    .front_bank           (front_bank),
    .front_cells_minus_one(front_cells_minus_one),
    .front_descriptor     (front_descriptor),
    .discards_queued      (discards_queued)
  );

  assign discard_held = discards_queued || discard_busy;

  rru_egress_chase #(
    .BANKS  (BANKS),
    .CREDITS(FIFO_DEPTH + 1)
  ) u_chase (
    .clk                  (clk),
    .reset                (reset),
    .front_valid          (front_valid),
    .front_take           (front_take),
    .front_discard        (front_discard),
    .front_address        (front_address),
    .front_bank           (front_bank),
    .front_cells_minus_one(front_cells_minus_one),
    .front_descriptor     (front_descriptor),
    .link_read_data       (link_read_data),
    .chase_next_select    (chase_next_select),
    .chase_next_address   (chase_next_address),
    .chase_early_select   (chase_early_select),
    .chase_early_address  (chase_early_address),
    .chase_select         (chase_select),
    .chase_cell           (chase_cell),
    .chase_safe           (chase_safe),
    .chase_busy           (chase_busy),
    .return_valid         (return_valid),
    .return_bank          (return_bank),
    .return_address       (return_address),
    .return_ready         (return_ready),
    .issue_valid          (issue_valid),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_descriptor     (issue_descriptor),
    .beat_done            (beat_done),
    .discard_busy         (discard_busy)
  );

  rru_egress_output #(
    .DEPTH  (FIFO_DEPTH),
    .LATENCY(READ_LATENCY)
  ) u_output (
    .clk             (clk),
    .reset           (reset),
    .issue_valid     (issue_valid),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_descriptor(issue_descriptor),
    .cell_read_valid (cell_read_valid),
    .cell_read_data  (cell_read_data),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready),
    .eg_data         (eg_data),
    .eg_desc         (eg_desc),
    .eg_first        (eg_first),
    .eg_last         (eg_last),
    .beat_done       (beat_done),
    .event_pkt_out   (event_pkt_out),
    .event_cell_out  (event_cell_out)
  );

endmodule
