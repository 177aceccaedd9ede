module rru #(
  parameter int PLANES = rru_pkg::PLANES
) (
  input  logic                                 core_clk,
  input  logic                                 fab_clk,
  input  logic                                 mgmt_clk,
  input  logic                                 core_rst_n,
  input  logic                                 fab_rst_n,
  input  logic                                 mgmt_rst_n,

  // plane ports
  input  logic [PLANES-1:0]                    pl_valid,
  input  logic [rru_pkg::CELL_BITS*PLANES-1:0] pl_cell,
  output logic [PLANES-1:0]                    pl_credit,

  // egress port
  output logic                                 eg_valid,
  input  logic                                 eg_ready,
  output logic [255:0]                         eg_data,
  output logic [47:0]                          eg_desc,
  output logic                                 eg_first,
  output logic                                 eg_last,

  // register port
  input  logic                                 cfg_req,
  input  logic                                 cfg_write,
  input  logic [15:0]                          cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,

  // scan, stitched after placement, so scan_in has no load here
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [rru_pkg::SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [rru_pkg::SCAN_CHAINS-1:0]      scan_out
);

  import rru_pkg::*;

  localparam int BANKS = PLANES + 2;

  // resets, synchronized into every domain that they clear
  logic core_reset;
  logic fab_reset;
  logic mgmt_reset;
  logic fab_reset_in_core;
  logic core_reset_in_fab;
  logic mgmt_reset_in_core;
  logic core_reset_in_mgmt;

  rru_reset_sync u_core_reset (
    .clk   (core_clk),
    .reset_n(core_rst_n),
    .reset (core_reset)
  );

  rru_reset_sync u_fab_reset (
    .clk   (fab_clk),
    .reset_n(fab_rst_n),
    .reset (fab_reset)
  );

  rru_reset_sync u_mgmt_reset (
    .clk   (mgmt_clk),
    .reset_n(mgmt_rst_n),
    .reset (mgmt_reset)
  );

  rru_reset_sync u_fab_reset_core (
    .clk   (core_clk),
    .reset_n(fab_rst_n),
    .reset (fab_reset_in_core)
  );

  rru_reset_sync u_core_reset_fab (
    .clk   (fab_clk),
    .reset_n(core_rst_n),
    .reset (core_reset_in_fab)
  );

  rru_reset_sync u_mgmt_reset_core (
    .clk   (core_clk),
    .reset_n(mgmt_rst_n),
    .reset (mgmt_reset_in_core)
  );

  rru_reset_sync u_core_reset_mgmt (
    .clk   (mgmt_clk),
    .reset_n(core_rst_n),
    .reset (core_reset_in_mgmt)
  );

  // configuration
  logic [1:0]  slice;
  logic [23:0] timeout;
  logic [10:0] reserve;
  logic        timeout_tick;
  logic [10:0] free_slots;

  // register access in the core domain
  logic        access;
  logic        access_write;
  logic [13:0] access_word;
  logic [23:0] access_data;
  logic [31:0] access_read_data;

  // planes
  logic [PLANES-1:0]             plane_ready;
  logic [PLANES-1:0][1:0]        offer_valid;
  slot_t [PLANES-1:0][1:0]       offer_slot;
  logic [PLANES-1:0][1:0]        offer_take;
  logic [PLANES-1:0][QUEUE_DEPTH-1:0]        queue_valid;
  logic [PLANES-1:0][QUEUE_DEPTH-1:0][2:0]   queue_bank;
  logic [PLANES-1:0]             grant;
  logic [PLANES-1:0][QUEUE_BITS-1:0]        grant_entry;
  entry_t [PLANES-1:0]           grant_data;
  logic [PLANES-1:0][1:0][QUEUE_BITS-1:0]   option_entry;
  entry_t [PLANES-1:0][1:0]      option_data;
  logic [PLANES-1:0][QUEUE_BITS-1:0]        data_entry;
  logic [PLANES-1:0][DATA_BITS-1:0]         data_word;
  logic [PLANES-1:0]             result_valid;
  logic [PLANES-1:0]             result_ok;
  logic [PLANES-1:0][QUEUE_BITS-1:0]        result_entry;
  logic [PLANES-1:0]             report_valid;
  logic [PLANES-1:0]             report_ready;
  report_t [PLANES-1:0]          report;
  logic [PLANES-1:0]             kill_ready;
  plane_events_t [PLANES-1:0]    plane_events;
  logic [PLANES-1:0]             event_cell_in;
  logic [PLANES-1:0]             plane_overrun;
  stamp_t                        fab_stamp;
  stamp_t                        stamp_next;
  stamp_step_t                   stamp_gray;
  stamp_step_t                   stamp_gray_core;
  stamp_step_t                   stamp_now;
  logic [PLANES-1:0]             path_busy;
  logic [PLANES-1:0]             path_unread;
  stamp_t [PLANES-1:0]           path_stamp;
  logic [PLANES-1:0]             path_stale;
  logic [PLANES-1:0]             report_stale;

  // reorder
  logic        kill_valid;
  logic [4:0]  kill_source;
  logic [15:0] kill_sequence;
  logic        release_valid;
  logic        release_ready;
  release_t    release_packet;
  logic [1:0]  event_drop_window;
  logic        event_timeout_skip;
  logic [PLANES-1:0] event_hold_full;
  logic        egress_discard;

  // buffer, allocator and egress
  logic [BANKS-1:0]        chase_next_select;
  logic [7:0]              chase_next_address;
  logic [BANKS-1:0]        chase_early_select;
  logic [7:0]              chase_early_address;
  logic [BANKS-1:0]        chase_select;
  logic                    chase_cell;
  logic [BANKS-1:0]        chase_safe;
  logic [BANKS-1:0]        chase_busy;
  logic [BANKS-1:0][31:0]  link_read_data;
  logic                    cell_read_valid;
  logic [255:0]            cell_read_data;
  logic [BANKS-1:0]        list_valid;
  logic [BANKS-1:0]        list_urgent;
  logic [BANKS-1:0]        list_write;
  logic [BANKS-1:0][7:0]   list_address;
  logic [BANKS-1:0][31:0]  list_write_data;
  logic [BANKS-1:0]        link_busy;
  logic [BANKS-1:0]        bank_crowded;
  logic                    return_valid;
  logic [BANKS-1:0]        return_bank;
  logic [7:0]              return_address;
  logic                    return_ready;
  logic                    event_pkt_out;
  logic                    event_cell_out;

  // Cell stamps count fab cycles and restart only with the core, so that a
  // reset of fab_clk alone keeps them in arrival order across it.
  assign stamp_next = fab_stamp + 1'b1;

  always_ff @(posedge fab_clk) begin
    if (core_reset_in_fab) begin
      fab_stamp <= '0;
      stamp_gray <= '0;
    end else begin
      fab_stamp <= stamp_next;
      stamp_gray <= stamp_next[STAMP_BITS-1 -: STAMP_STEP_BITS] ^ (stamp_next[STAMP_BITS-1 -: STAMP_STEP_BITS] >> 1);
    end
  end

  // stamp count in core_clk, for the stamps' age
  rru_sync #(
    .WIDTH(STAMP_STEP_BITS)
  ) u_stamp_sync (
    .clk     (core_clk),
    .data_in (stamp_gray),
    .data_out(stamp_gray_core)
  );

  for (genvar i = 0; i < STAMP_STEP_BITS; i++) begin : gen_stamp_binary
    assign stamp_now[i] = ^stamp_gray_core[STAMP_STEP_BITS-1:i];
  end

  for (genvar p = 0; p < PLANES; p++) begin : gen_plane
    rru_plane_ingress #(
      .PLANE(p)
    ) u_ingress (
      .fab_clk          (fab_clk),
      .core_clk         (core_clk),
      .fab_reset        (fab_reset),
      .core_reset       (core_reset),
      .fab_reset_in_core(fab_reset_in_core),
      .core_reset_in_fab(core_reset_in_fab),
      .scan_en          (scan_en),
      .pl_valid         (pl_valid[p]),
      .pl_cell          (pl_cell[CELL_BITS*p +: CELL_BITS]),
      .stamp            (fab_stamp),
      .stamp_now        (stamp_now),
      .pl_credit        (pl_credit[p]),
      .overrun_core     (plane_overrun[p]),
      .slice            (slice),
      .reserve          (reserve),
      .timeout_tick     (timeout_tick),
      .free_slots       (free_slots),
      .ready            (plane_ready[p]),
      .offer_valid      (offer_valid[p]),
      .offer_slot       (offer_slot[p]),
      .offer_take       (offer_take[p]),
      .queue_valid      (queue_valid[p]),
      .queue_bank       (queue_bank[p]),
      .grant            (grant[p]),
      .grant_entry      (grant_entry[p]),
      .grant_data       (grant_data[p]),
      .option_entry     (option_entry[p]),
      .option_data      (option_data[p]),
      .data_entry       (data_entry[p]),
      .data_word        (data_word[p]),
      .result_valid     (result_valid[p]),
      .result_ok        (result_ok[p]),
      .result_entry     (result_entry[p]),
      .report_valid     (report_valid[p]),
      .report_ready     (report_ready[p]),
      .report           (report[p]),
      .report_stale     (report_stale[p]),
      .path_busy        (path_busy[p]),
      .path_unread      (path_unread[p]),
      .path_stamp       (path_stamp[p]),
      .path_stale       (path_stale[p]),
      .kill_valid       (kill_valid),
      .kill_source      (kill_source),
      .kill_sequence    (kill_sequence),
      .kill_ready       (kill_ready[p]),
      .events           (plane_events[p])
    );
  end

  rru_allocator #(
    .PLANES(PLANES),
    .BANKS (BANKS)
  ) u_allocator (
    .clk           (core_clk),
    .reset         (core_reset),
    .offer_valid   (offer_valid),
    .offer_slot    (offer_slot),
    .offer_take    (offer_take),
    .free_slots    (free_slots),
    .return_valid  (return_valid),
    .return_bank   (return_bank),
    .return_address (return_address),
    .return_ready  (return_ready),
    .link_busy     (link_busy),
    .bank_crowded  (bank_crowded),
    .link_cancel   (chase_select),
    .link_read_data (link_read_data),
    .list_valid    (list_valid),
    .list_urgent   (list_urgent),
    .list_write    (list_write),
    .list_address  (list_address),
    .list_write_data(list_write_data)
  );

  rru_cell_buffer #(
    .PLANES(PLANES),
    .BANKS (BANKS)
  ) u_buffer (
    .clk                (core_clk),
    .reset              (core_reset),
    .queue_valid        (queue_valid),
    .queue_bank         (queue_bank),
    .grant              (grant),
    .grant_entry        (grant_entry),
    .grant_data         (grant_data),
    .option_entry       (option_entry),
    .option_data        (option_data),
    .data_entry         (data_entry),
    .data_word          (data_word),
    .result_valid       (result_valid),
    .result_ok          (result_ok),
    .result_entry       (result_entry),
    .event_cell_in      (event_cell_in),
    .chase_next_select  (chase_next_select),
    .chase_next_address (chase_next_address),
    .chase_early_select (chase_early_select),
    .chase_early_address(chase_early_address),
    .chase_cell         (chase_cell),
    .chase_safe         (chase_safe),
    .chase_busy         (chase_busy),
    .link_read_data     (link_read_data),
    .cell_read_valid    (cell_read_valid),
    .cell_read_data     (cell_read_data),
    .list_valid         (list_valid),
    .list_urgent        (list_urgent),
    .list_write         (list_write),
    .list_address       (list_address),
    .list_write_data    (list_write_data),
    .link_busy          (link_busy),
    .bank_crowded       (bank_crowded)
  );

  rru_reorder #(
    .PLANES(PLANES)
  ) u_reorder (
    .clk              (core_clk),
    .reset            (core_reset),
    .timeout          (timeout),
    .timeout_tick     (timeout_tick),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report           (report),
    .report_stale     (report_stale),
    .path_busy        (path_busy),
    .path_unread      (path_unread),
    .path_stamp       (path_stamp),
    .path_stale       (path_stale),
    .stamp_now        (stamp_now),
    .kill_valid       (kill_valid),
    .kill_source      (kill_source),
    .kill_sequence    (kill_sequence),
    .kill_ready       (kill_ready),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_packet   (release_packet),
    .egress_discard   (egress_discard),
    .event_drop_window (event_drop_window),
    .event_timeout_skip(event_timeout_skip),
    .event_hold_full  (event_hold_full)
  );

  rru_egress #(
    .BANKS(BANKS)
  ) u_egress (
    .clk                (core_clk),
    .reset              (core_reset),
    .slice              (slice),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_packet     (release_packet),
    .discard_held       (egress_discard),
    .chase_next_select  (chase_next_select),
    .chase_next_address (chase_next_address),
    .chase_early_select (chase_early_select),
    .chase_early_address(chase_early_address),
    .chase_select       (chase_select),
    .chase_cell         (chase_cell),
    .chase_safe         (chase_safe),
    .chase_busy         (chase_busy),
    .link_read_data     (link_read_data),
    .cell_read_valid    (cell_read_valid),
    .cell_read_data     (cell_read_data),
    .return_valid       (return_valid),
    .return_bank        (return_bank),
    .return_address     (return_address),
    .return_ready       (return_ready),
    .eg_valid           (eg_valid),
    .eg_ready           (eg_ready),
    .eg_data            (eg_data),
    .eg_desc            (eg_desc),
    .eg_first           (eg_first),
    .eg_last            (eg_last),
    .event_pkt_out      (event_pkt_out),
    .event_cell_out     (event_cell_out)
  );

  // registers and the register port
  rru_regs #(
    .PLANES(PLANES)
  ) u_regs (
    .clk              (core_clk),
    .reset            (core_reset),
    .slice            (slice),
    .timeout          (timeout),
    .reserve          (reserve),
    .timeout_tick     (timeout_tick),
    .ready            (&plane_ready),
    .free_slots       (free_slots),
    .plane_events     (plane_events),
    .event_cell_in    (event_cell_in),
    .event_drop_window (event_drop_window),
    .event_timeout_skip(event_timeout_skip),
    .event_hold_full  (event_hold_full),
    .event_pkt_out    (event_pkt_out),
    .event_cell_out   (event_cell_out),
    .overrun          (plane_overrun),
    .access           (access),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_data      (access_data),
    .read_data        (access_read_data)
  );

  rru_cfg_port u_cfg_port (
    .mgmt_clk         (mgmt_clk),
    .core_clk         (core_clk),
    .mgmt_reset       (mgmt_reset),
    .core_reset       (core_reset),
    .mgmt_reset_in_core(mgmt_reset_in_core),
    .core_reset_in_mgmt(core_reset_in_mgmt),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .access           (access),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_data      (access_data),
    .read_data        (access_read_data)
  );

  assign scan_out = '0;

endmodule
