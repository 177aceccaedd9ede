module rru_plane_ingress
  import rru_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PLANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 fab_clk,
  input  logic                 core_clk,
  input  logic                 fab_reset,
  input  logic                 core_reset,
  input  logic                 fab_reset_in_core,
  input  logic                 core_reset_in_fab,
  input  logic                 scan_en,

  input  logic                 pl_valid,
  input  logic [295:0]         pl_cell,
  input  stamp_t               stamp,
  input  stamp_step_t          stamp_now,
  output logic                 pl_credit,
  output logic                 overrun_core,

  input  logic [1:0]           slice,
  input  logic [10:0]          reserve,
  input  logic                 timeout_tick,
  input  logic [10:0]          free_slots,
  output logic                 ready,

  input  logic [1:0]           offer_valid,
  input  slot_t [1:0]          offer_slot,
  output logic [1:0]           offer_take,

  output logic [QUEUE_DEPTH-1:0] queue_valid,
  output logic [QUEUE_DEPTH-1:0][2:0] queue_bank,
  input  logic                 grant,
  input  logic [QUEUE_BITS-1:0] grant_entry,
  output entry_t               grant_data,
  input  logic [1:0][QUEUE_BITS-1:0] option_entry,
  output entry_t [1:0]         option_data,
  input  logic [QUEUE_BITS-1:0] data_entry,
  output logic [DATA_BITS-1:0] data_word,
  input  logic                 result_valid,
  input  logic                 result_ok,
  input  logic [QUEUE_BITS-1:0] result_entry,

  output logic                 report_valid,
  input  logic                 report_ready,
  output report_t              report,
  output logic                 report_stale,
  output logic                 path_busy,
  output logic                 path_unread,
  output stamp_t               path_stamp,
  output logic                 path_stale,

  input  logic                 kill_valid,
  input  logic [4:0]           kill_source,
  input  logic [15:0]          kill_sequence,
  output logic                 kill_ready,

  output plane_events_t        events
);

  logic         read_valid;
  logic [39:0]  read_header;
  logic [255:0] read_payload;
  logic         read_taken;
  logic         read_done;
  logic         queue_room;
  logic         entry_claim;
  logic [2:0]   entry_bank;
  logic         entry_fill;
  entry_t       entry_data;
  logic         report_room;
  logic         report_push;
  report_t      report_data;
  stamp_t       read_stamp;
  logic         read_stale;
  logic         cells_busy;
  logic         cells_unread;
  logic         stage_busy;
  stamp_t       stage_stamp;
  logic         stage_stale;
  logic         reports_busy;
  stamp_t       reports_stamp;
  logic         reports_stale;

  rru_ingress_fifo u_fifo (
    .fab_clk          (fab_clk),
    .core_clk         (core_clk),
    .fab_reset        (fab_reset),
    .core_reset       (core_reset),
    .fab_reset_in_core(fab_reset_in_core),
    .core_reset_in_fab(core_reset_in_fab),
    .scan_en          (scan_en),
    .pl_valid         (pl_valid),
    .pl_cell          (pl_cell),
    .stamp            (stamp),
    .stamp_now        (stamp_now),
    .pl_credit        (pl_credit),
    .overrun_core     (overrun_core),
    .ready            (ready),
    .read_taken       (read_taken),
    .read_done        (read_done),
    .read_valid       (read_valid),
    .read_header      (read_header),
    .read_payload     (read_payload),
    .read_stamp       (read_stamp),
    .read_stale       (read_stale),
    .cells_busy       (cells_busy),
    .cells_unread     (cells_unread)
  );

  rru_ingress_context u_context (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .fab_reset_in_core   (fab_reset_in_core),
    .slice               (slice),
    .reserve             (reserve),
    .free_slots          (free_slots),
    .timeout_tick        (timeout_tick),
    .ready               (ready),
    .read_valid          (read_valid),
    .read_header         (read_header),
    .read_payload        (read_payload),
    .read_stamp          (read_stamp),
    .read_stale          (read_stale),
    .stamp_now           (stamp_now),
    .read_taken          (read_taken),
    .read_done           (read_done),
    .offer_valid         (offer_valid),
    .offer_slot          (offer_slot),
    .offer_take          (offer_take),
    .queue_room          (queue_room),
    .entry_claim         (entry_claim),
    .entry_bank          (entry_bank),
    .entry_fill          (entry_fill),
    .entry_data          (entry_data),
    .report_room         (report_room),
    .report_push         (report_push),
    .report_data         (report_data),
    .stage_busy          (stage_busy),
    .stage_stamp         (stage_stamp),
    .stage_stale         (stage_stale),
    .kill_valid          (kill_valid),
    .kill_source         (kill_source),
    .kill_sequence       (kill_sequence),
    .kill_ready          (kill_ready),
    .events              (events)
  );

  rru_ingress_queue u_queue (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .queue_room          (queue_room),
    .entry_claim         (entry_claim),
    .entry_bank          (entry_bank),
    .entry_fill          (entry_fill),
    .entry_data          (entry_data),
    .report_room         (report_room),
    .report_push         (report_push),
    .report_data         (report_data),
    .report_data_stale   (stage_stale),
    .stamp_now           (stamp_now),
    .queue_valid         (queue_valid),
    .queue_bank          (queue_bank),
    .grant               (grant),
    .grant_entry         (grant_entry),
    .grant_data          (grant_data),
    .option_entry        (option_entry),
    .option_data         (option_data),
    .data_entry          (data_entry),
    .data_word           (data_word),
    .result_valid        (result_valid),
    .result_ok           (result_ok),
    .result_entry        (result_entry),
    .report_valid        (report_valid),
    .report_ready        (report_ready),
    .report              (report),
    .report_stale        (report_stale),
    .reports_busy        (reports_busy),
    .reports_stamp       (reports_stamp),
    .reports_stale       (reports_stale)
  );

  // Oldest cell on the plane's path to the reorder manager, in path order.
  // A path whose only cell is still unread counts as older than any report.
  // The oldest cell is stale once any cell behind it is, since each part of
  // the path finds its own stale cells.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      path_busy <= 1'b0;
      path_unread <= 1'b0;
      path_stamp <= '0;
      path_stale <= 1'b0;
    end else begin
      path_stale <= (reports_busy && reports_stale) || (stage_busy && stage_stale) || (cells_busy && read_stale);
      path_busy <= reports_busy || stage_busy || cells_busy || cells_unread;
      path_unread <= !reports_busy && !stage_busy && !cells_busy && cells_unread;
      if (reports_busy) begin
        path_stamp <= reports_stamp;
      end else if (stage_busy) begin
        path_stamp <= stage_stamp;
      end else if (cells_busy) begin
        path_stamp <= read_stamp;
      end
    end
  end

endmodule
