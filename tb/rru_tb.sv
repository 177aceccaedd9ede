`timescale 1ns/1ps

module rru_tb;

  import rru_tb_pkg::*;

  localparam int PLANES = rru_pkg::PLANES;
  localparam int BANKS = PLANES + 2;
  localparam int SOURCES = 128;
  localparam int SLOTS_IDLE = 256 * BANKS - 32 * PLANES;
  localparam logic [31:0] ID_VALUE = {16'h5252, 8'(BANKS), 8'(PLANES)};
  localparam logic [31:0] STATUS_IDLE = {5'd0, 11'(SLOTS_IDLE), 15'd0, 1'b1};
  localparam int CFG_ACK_LIMIT = 12;
  localparam int CREDIT_LIMIT = 10;
  // one-cell packets beyond the window limit, from the interface's regimes of credit return
  localparam int SATURATED_CREDIT_LIMIT = 47;
  localparam real SATURATED_CELLS_PER_CYCLE = 0.5;
  // fab cycles from one priming cell to the next on a plane: 4 planes send 12 in 32 core cycles at most
  localparam int PRIME_SPACING = 8;
  // the small run's pairs of one-cell packets below that limit
  localparam int WINDOW_PAIRS = 400;
  localparam int WINDOW_PAIR_DELAY = 4;
  localparam real WINDOW_STORED_PER_CYCLE = 0.4;
  // and its bursts at that limit: 32 cells from all planes at full rate, half of them stored, then a
  // pause that keeps any 32 core cycles at 32 cells and 16 stores with one fab cycle to spare
  localparam int WINDOW_BURSTS = 300;
  localparam int BURST_CELLS = 32;
  localparam int BURST_MARGIN = 1;
  localparam int TIMEOUT_MARGIN = 64;

  // cells in flight that keep FREE_SLOTS clear of RESERVE, so no packet is refused in a clean run
  localparam int BACKLOG_LIMIT = SLOTS_IDLE - 256 - 100;

  typedef enum int {S_IDLE, S_ACTIVE, S_DROPPING, S_RESYNC, S_UNKNOWN} context_e;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTY} ready_e;

  typedef struct {
    logic [CELL_BITS-1:0] bits;
    int id;
    int index;
    int gap;
  } cell_t;

  typedef struct {
    logic [47:0] desc;
    logic first;
    logic last;
    logic [255:0] data;
  } beat_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic core_rst_level = 1'b0;
  logic fab_rst_level = 1'b0;
  logic mgmt_rst_level = 1'b0;
  event reset_drive;
  real core_period = 0.678;
  real fab_period = 1.0;
  real mgmt_period = 4.0;

  // ports
  logic [PLANES-1:0] pl_valid = '0;
  logic [CELL_BITS*PLANES-1:0] pl_cell = '0;
  wire [PLANES-1:0] pl_credit;
  wire eg_valid;
  logic eg_ready = 1'b0;
  wire [255:0] eg_data;
  wire [47:0] eg_desc;
  wire eg_first;
  wire eg_last;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // The simulator that sign-off uses does not wake the design's logic when a class method writes a
  // module variable, so only module processes write the inputs. The plane and egress ports are driven at a
  // set time after their clock edge, the register port is copied from the master's variables after each
  // mgmt_clk edge, and the resets follow an event that class code triggers.
  logic cfg_req_pin = 1'b0;
  logic cfg_write_pin = 1'b0;
  logic [15:0] cfg_addr_pin = '0;
  logic [31:0] cfg_wdata_pin = '0;

  // a clock edge in the same time step as a reset assertion is not after it, whichever process
  // runs first, so the edge counters below skip it
  real core_assert_time = -1.0;
  real fab_assert_time = -1.0;
  real mgmt_assert_time = -1.0;

  always @(reset_drive) begin
    if (core_rst_n && !core_rst_level)
      core_assert_time = $realtime;
    if (fab_rst_n && !fab_rst_level)
      fab_assert_time = $realtime;
    if (mgmt_rst_n && !mgmt_rst_level)
      mgmt_assert_time = $realtime;
    core_rst_n = core_rst_level;
    fab_rst_n = fab_rst_level;
    mgmt_rst_n = mgmt_rst_level;
  end

  rru dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .mgmt_clk(mgmt_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .pl_valid(pl_valid),
    .pl_cell(pl_cell),
    .pl_credit(pl_credit),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_desc(eg_desc),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .cfg_req(cfg_req_pin),
    .cfg_write(cfg_write_pin),
    .cfg_addr(cfg_addr_pin),
    .cfg_wdata(cfg_wdata_pin),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  real deadline_ns = 100000.0;
  logic [1:0] slice = 2'd0;
  int timeout_cycles = 32'h4000;
  bit input_midcycle = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
      random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd(input int range);
      if (range <= 1)
      return 0;
    return int'(next_random() % range);
  endfunction

  function automatic int rnd_between(input int low, input int high);
      return low + rnd(high - low + 1);
  endfunction

  // each kind of error is printed a few times, every one is counted
  int error_kinds [string];

  function automatic void fail(input string text);
    string kind;
    errors++;
    kind = text.substr(0, (text.len() < 24 ? text.len() : 24) - 1);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("%0.3f ns ERROR %s", $realtime, text);
    else if (error_kinds[kind] == 4)
      $display("%0.3f ns ERROR %s (repeats, further ones of this kind are counted only)", $realtime, text);
  endfunction

  function automatic void note(input string text);
      $display("%0.3f ns %s", $realtime, text);
  endfunction

  // edges seen since each reset pin fell or rose, per clock
  int core_low_core = 0;
  int core_low_fab = 0;
  int core_low_mgmt = 0;
  int core_high_mgmt = 0;
  int fab_low_fab = 0;
  int mgmt_low_mgmt = 0;
  int mgmt_high_mgmt = 0;
  real core_edge_time = 0.0;
  real fab_edge_time = 0.0;
  real mgmt_edge_time = 0.0;

  // packet book
  packet_t book [int];
  int key_map [int];
  int pending [SOURCES][$];
  int next_id = 0;

  // expected counters as a range, because some races are free
  longint count_low [C_COUNT];
  longint count_high [C_COUNT];
  bit exact = 1'b1;
  int lazy_marks = 0;
  longint cells_sent = 0;
  longint outstanding = 0;

  // a discarded packet keeps its slots until the egress reader follows it, behind the packets
  // released before it, so the generator counts its cells until every packet begun earlier has
  // left and the chase has had time to run
  typedef struct {
    longint cells;
    int before_id;
    real free_time;
  } discard_hold_t;
  discard_hold_t discard_holds [$];
  longint discard_held = 0;

  function automatic int record_key(input logic [6:0] source, input logic [15:0] number);
      return int'({9'd0, source, number});
  endfunction

  function automatic int last_record();
      return next_id - 1;
  endfunction

  function automatic void count_event(input int index);
      count_low[index]++;
    count_high[index]++;
  endfunction

  function automatic void count_maybe(input int index);
      count_high[index]++;
  endfunction

  // ingress model, one context per plane and local source
  int context_state [PLANES][LOCAL_SOURCES];
  logic [15:0] context_seq [PLANES][LOCAL_SOURCES];
  bit context_discarded [PLANES][LOCAL_SOURCES];
  bit context_long [PLANES][LOCAL_SOURCES];
  int context_cells [PLANES][LOCAL_SOURCES];
  int context_id [PLANES][LOCAL_SOURCES];
  real context_time [PLANES][LOCAL_SOURCES];
  real model_capture = 0.0;
  bit context_either [PLANES][LOCAL_SOURCES];
  bit core_window = 1'b0;
  bit model_on = 1'b1;

  // sender, one per plane
  cell_t urgent [PLANES][$];
  cell_t queue [PLANES][$];
  int credits [PLANES];
  int grants_left [PLANES];
  int grant_run [PLANES];
  bit await_grant [PLANES];
  // the 16 grants after a fab reset hold the credit wire, so the credits of cells sent meanwhile
  // follow them one a cycle; the bound applies again once pl_credit is low after the grant
  bit grant_backlog [PLANES];
  int since_send [PLANES];
  real send_time [PLANES][$];
  // each cell keeps the credit bound of the traffic that it was sent in, 0 where none applies
  int send_limit [PLANES][$];
  int credit_bound = CREDIT_LIMIT;
  bit hold [PLANES];
  int gap_pct [PLANES];
  bit credit_check = 1'b1;
  logic [PLANES-1:0] fab_valid_next = '0;
  logic [CELL_BITS*PLANES-1:0] fab_cell_next = '0;
  real fab_drive_delay = 0.002;
  real ready_drive_delay = 0.002;
  real credit_exempt_until = 0.0;
  int credit_worst = 0;
  int credit_worst_saturated = 0;
  int credit_phase_worst = 0;
  longint plane_cells [PLANES];
  real plane_first [PLANES];
  real plane_last [PLANES];
  bit plane_measure = 1'b0;
  real fab_release_time = 0.0;
  int burst_margin = BURST_MARGIN;
  bit burst_record = 1'b0;
  real burst_cells [$];
  real burst_stored [$];

  // generator
  int active [PLANES][$];
  bit context_busy [PLANES][LOCAL_SOURCES];
  logic [15:0] next_seq [LOCAL_SOURCES];
  bit synced [LOCAL_SOURCES];
  int sync_id [LOCAL_SOURCES];
  bit generator_start = 1'b0;
  bit generator_optional = 1'b0;
  int generator_first_source = 0;
  int generator_sources = LOCAL_SOURCES;
  int generator_min_cells = 1;
  int generator_max_cells = 16;
  int generator_long_pct = 0;
  int generator_long_cells = 64;
  int generator_interleave = 2;
  int generator_start_pct = 40;
  int generator_window = 12;
  int generator_backlog = 600;
  int generator_budget [PLANES];
  int generator_plane_mask = '1;
  int generator_spacing = 1;

  // egress sink and scoreboard
  int ready_mode = READY_HIGH;
  int ready_pct = 100;
  int ready_run = 0;
  bit ready_level = 1'b1;
  bit egress_busy = 1'b0;
  int egress_id = -1;
  int egress_index = 0;
  logic [47:0] egress_desc;
  logic [15:0] last_delivered [SOURCES];
  bit have_delivered [SOURCES];
  longint beats = 0;
  longint packets = 0;
  longint beats_total = 0;
  real last_beat_time = 0.0;
  real first_valid_time = 0.0;
  bit watch_first_valid = 1'b0;
  bit model_mode = 1'b0;
  beat_t expected_beats [SOURCES][$];
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [255:0] previous_data;
  logic [47:0] previous_desc;
  logic previous_first = 1'b0;
  logic previous_last = 1'b0;

  // register port
  bit cfg_busy = 1'b0;
  logic ack_previous = 1'b0;
  int cfg_wait = 0;
  bit cfg_counting = 1'b0;

  // reference model cases: stimulus, expected beats per source, register writes and final counters
  logic [315:0] case_stimulus [0:4095];
  logic [311:0] case_egress [0:4095];
  logic [47:0] case_writes [0:63];
  logic [47:0] case_totals [0:63];

  // the procedures live in a class, because the simulator inlines module tasks into their callers and the
  // single process that results is too large for its C++ compiler
  class bench;

    static function int new_record(input logic [6:0] source, input logic [15:0] number, input int plane,
                                   input int cells, input int last_bytes);
      packet_t r;
      r.salt = next_random();
      r.source = source;
      r.sequence_number = number;
      r.plane = plane;
      r.cells = cells;
      r.last_bytes = last_bytes;
      r.sent = 0;
      r.beats = 0;
      r.complete = 1'b0;
      r.may = 1'b0;
      r.must = 1'b0;
      r.optional = 1'b0;
      r.delivered = 1'b0;
      r.resolved = 1'b0;
      r.counted = 1'b0;
      r.last_capture = 0.0;
      book[next_id] = r;
      key_map[record_key(source, number)] = next_id;
      pending[source].push_back(next_id);
      next_id++;
      return next_id - 1;
    endfunction

    static function logic [CELL_BITS-1:0] build_cell(input int id, input int index);
      logic last;
      logic [5:0] bytes;
      last = index == book[id].cells - 1;
      bytes = last ? 6'(book[id].last_bytes) : 6'd32;
      return {make_payload(book[id].salt, index), make_header(book[id].source, book[id].sequence_number, last, bytes)};
    endfunction

    static function void release_cells(input int id);
      longint cells;
        if (id >= 0 && book[id].counted) begin
        cells = book[id].sent - book[id].beats;
        outstanding -= cells;
        book[id].counted = 1'b0;
        if (cells > 0) begin
          discard_holds.push_back('{cells: cells, before_id: next_id, free_time: -1.0});
          discard_held += cells;
        end
      end
    endfunction

    static function int oldest_live();
      int oldest;
      oldest = next_id;
      for (int s = 0; s < SOURCES; s++)
        foreach (pending[s][k])
          if (book[pending[s][k]].counted) begin
            if (pending[s][k] < oldest)
              oldest = pending[s][k];
            break;
          end
      return oldest;
    endfunction

    // the chase takes a cycle per cell and may pause once per cell for a full pool
    static function void update_holds();
      int oldest;
      if (discard_holds.size() == 0)
        return;
      oldest = oldest_live();
      for (int k = discard_holds.size() - 1; k >= 0; k--) begin
        if (discard_holds[k].free_time < 0.0 && (oldest >= discard_holds[k].before_id || outstanding == 0))
          discard_holds[k].free_time = $realtime + (2 * discard_holds[k].cells + 32) * core_period;
        if (discard_holds[k].free_time >= 0.0 && $realtime >= discard_holds[k].free_time) begin
          discard_held -= discard_holds[k].cells;
          discard_holds.delete(k);
        end
      end
    endfunction

    static function void clear_holds();
      discard_holds.delete();
      discard_held = 0;
    endfunction

    // error packets wait for the same room as the generator's, or RESERVE may refuse them
    static task wait_slots();
      update_holds();
      while (outstanding + discard_held + queued_cells() >= BACKLOG_LIMIT) begin
        @(posedge core_clk);
        update_holds();
      end
    endtask

    static function int queued_cells();
      int cells;
      cells = 0;
      for (int p = 0; p < PLANES; p++)
        cells += queue[p].size();
      return cells;
    endfunction

    static function void doom(input int id);
        if (id < 0)
        return;
      book[id].may = 1'b0;
      book[id].must = 1'b0;
      book[id].resolved = 1'b1;
      release_cells(id);
    endfunction

    static function void make_optional(input int id);
        if (id < 0)
        return;
      book[id].optional = 1'b1;
      book[id].must = 1'b0;
    endfunction

    static function void complete(input int id);
        if (id < 0)
        return;
      book[id].complete = 1'b1;
      book[id].may = 1'b1;
      book[id].must = !book[id].optional;
    endfunction

    static function void discard_active(input int plane, input int local_source);
      count_event(C_LOST);
      doom(context_id[plane][local_source]);
    endfunction

    static function void mark_resync(input int plane, input int local_source);
        case (context_state[plane][local_source])
        S_ACTIVE: begin
          discard_active(plane, local_source);
          lazy_marks++;
          context_discarded[plane][local_source] = 1'b1;
          context_state[plane][local_source] = S_RESYNC;
        end
        S_RESYNC, S_UNKNOWN: ;
        default: begin
          context_discarded[plane][local_source] = 1'b0;
          context_state[plane][local_source] = S_RESYNC;
        end
      endcase
    endfunction

    static function void handle_idle(input int plane, input int local_source, input cell_t item,
                                     input logic [15:0] number, input logic last, input bit bad);
        if (bad) begin
        count_event(C_FORMAT);
        count_event(C_LOST);
        doom(item.id);
        context_state[plane][local_source] = last ? S_IDLE : S_DROPPING;
        context_seq[plane][local_source] = number;
        context_long[plane][local_source] = 1'b0;
        return;
      end
      count_event(C_CELL_IN);
      if (last) begin
        complete(item.id);
        context_state[plane][local_source] = S_IDLE;
      end else begin
        context_state[plane][local_source] = S_ACTIVE;
        context_seq[plane][local_source] = number;
        context_cells[plane][local_source] = 1;
        context_id[plane][local_source] = item.id;
        context_time[plane][local_source] = model_capture;
        context_either[plane][local_source] = 1'b0;
      end
    endfunction

    // a context that may be resynchronizing or idle: the packet it starts may or may not leave
    static function void handle_unknown(input int plane, input int local_source, input cell_t item,
                                        input logic last, input bit bad);
      exact = 1'b0;
      if (bad || item.id < 0) begin
        doom(item.id);
        context_id[plane][local_source] = -1;
      end else if (item.index == 0 || context_id[plane][local_source] == item.id) begin
        make_optional(item.id);
        context_id[plane][local_source] = item.id;
        if (last)
          complete(item.id);
      end else begin
        doom(item.id);
      end
      if (last && !core_window)
        context_state[plane][local_source] = S_IDLE;
    endfunction

    static function void model_cell(input int plane, input cell_t item, input real capture);
      real gap;
      logic [39:0] header;
      logic [6:0] source;
      logic [15:0] number;
      logic last;
      int bytes;
      int local_source;
      bit bad;
      header = item.bits[39:0];
      model_capture = capture;
      cells_sent++;
      if (!model_on)
        return;
      if (header[39:32] !== crc8(header[31:0])) begin
        count_event(C_CRC);
        doom(item.id);
        if (core_window)
          exact = 1'b0;
        for (int l = 0; l < LOCAL_SOURCES; l++)
          mark_resync(plane, l);
        return;
      end
      source = header[31:25];
      if (source[6:5] != slice) begin
        count_event(C_SOURCE);
        doom(item.id);
        return;
      end
      local_source = int'(source[4:0]);
      number = header[24:9];
      last = header[8];
      bytes = int'(header[7:2]);
      bad = bytes == 0 || bytes > 32 || (!last && bytes != 32);
      if (core_window || context_state[plane][local_source] == S_UNKNOWN) begin
        handle_unknown(plane, local_source, item, last, bad);
        return;
      end
      case (context_state[plane][local_source])
        S_RESYNC: begin
          count_event(C_RESYNC);
          doom(item.id);
          if (last) begin
            if (!(context_discarded[plane][local_source] && context_seq[plane][local_source] == number))
              count_event(C_LOST);
            context_state[plane][local_source] = S_IDLE;
          end
        end
        S_DROPPING: begin
          if (number == context_seq[plane][local_source]) begin
            count_event(context_long[plane][local_source] ? C_LONG : C_RESYNC);
            doom(item.id);
            if (last)
              context_state[plane][local_source] = S_IDLE;
          end else begin
            handle_idle(plane, local_source, item, number, last, bad);
          end
        end
        S_ACTIVE: begin
          gap = (capture - context_time[plane][local_source]) / core_period;
          context_time[plane][local_source] = capture;
          if (number == context_seq[plane][local_source] && timeout_cycles != 0) begin
            if (gap > 2 * timeout_cycles + TIMEOUT_MARGIN) begin
              discard_active(plane, local_source);
              context_either[plane][local_source] = 1'b0;
              context_state[plane][local_source] = last ? S_IDLE : S_DROPPING;
              context_long[plane][local_source] = 1'b0;
              count_event(C_RESYNC);
              doom(item.id);
              return;
            end
            // inside the band the timeout or a kill may have ended the packet
            if (gap >= timeout_cycles && !context_either[plane][local_source]) begin
              context_either[plane][local_source] = 1'b1;
              make_optional(context_id[plane][local_source]);
              count_maybe(C_SKIP);
            end
          end
          if (number != context_seq[plane][local_source]) begin
            discard_active(plane, local_source);
            context_either[plane][local_source] = 1'b0;
            handle_idle(plane, local_source, item, number, last, bad);
          end else if (context_either[plane][local_source]) begin
            model_either(plane, local_source, item, last, bad);
          end else if (bad) begin
            count_event(C_FORMAT);
            discard_active(plane, local_source);
            doom(item.id);
            context_state[plane][local_source] = last ? S_IDLE : S_DROPPING;
            context_long[plane][local_source] = 1'b0;
          end else if (context_cells[plane][local_source] == MAX_CELLS) begin
            count_event(C_LONG);
            discard_active(plane, local_source);
            doom(item.id);
            context_state[plane][local_source] = last ? S_IDLE : S_DROPPING;
            context_long[plane][local_source] = 1'b1;
          end else begin
            count_event(C_CELL_IN);
            context_cells[plane][local_source]++;
            if (last) begin
              complete(context_id[plane][local_source]);
              context_state[plane][local_source] = S_IDLE;
            end
          end
        end
        default: handle_idle(plane, local_source, item, number, last, bad);
      endcase
    endfunction

    // each cell counts in one of two counters, and the packet may leave or not
    static function void model_either(input int plane, input int local_source, input cell_t item, input logic last,
                                      input bit bad);
      if (bad || context_cells[plane][local_source] == MAX_CELLS) begin
        count_maybe(bad ? C_FORMAT : C_LONG);
        count_maybe(C_RESYNC);
        discard_active(plane, local_source);
        doom(item.id);
        context_either[plane][local_source] = 1'b0;
        context_long[plane][local_source] = 1'b0;
        context_state[plane][local_source] = last ? S_IDLE : S_UNKNOWN;
        if (!last)
          exact = 1'b0;
        return;
      end
      count_maybe(C_CELL_IN);
      count_maybe(C_RESYNC);
      context_cells[plane][local_source]++;
      if (last) begin
        complete(context_id[plane][local_source]);
        count_maybe(C_LOST);
        context_either[plane][local_source] = 1'b0;
        context_state[plane][local_source] = S_IDLE;
      end
    endfunction

    static function void contexts_unknown();
        for (int p = 0; p < PLANES; p++)
        for (int l = 0; l < LOCAL_SOURCES; l++) begin
          context_state[p][l] = S_UNKNOWN;
          context_either[p][l] = 1'b0;
          context_id[p][l] = -1;
        end
    endfunction

    static function void contexts_resync();
        for (int p = 0; p < PLANES; p++)
        for (int l = 0; l < LOCAL_SOURCES; l++) begin
          context_state[p][l] = S_RESYNC;
          context_either[p][l] = 1'b0;
          context_discarded[p][l] = 1'b0;
          context_id[p][l] = -1;
        end
    endfunction

    static function bit window_open(input int local_source);
      logic [6:0] source;
      logic [15:0] distance;
      source = {slice, 5'(local_source)};
      if (pending[source].size() == 0)
        return 1'b1;
      distance = next_seq[local_source] - book[pending[source][0]].sequence_number;
      return int'(distance) < generator_window;
    endfunction

    static function void start_packet(input int plane);
      int offset;
      int l;
      int cells;
      int id;
      offset = rnd(generator_sources);
      for (int k = 0; k < generator_sources; k++) begin
        l = generator_first_source + (offset + k) % generator_sources;
        if (context_busy[plane][l])
          continue;
        if (!synced[l] && sync_id[l] >= 0)
          continue;
        if (synced[l] && !window_open(l))
          continue;
        if (rnd(100) < generator_long_pct)
          cells = rnd_between(generator_max_cells, generator_long_cells);
        else
          cells = rnd_between(generator_min_cells, generator_max_cells);
        if (!synced[l])
          cells = 1;
        id = new_record({slice, 5'(l)}, next_seq[l], plane, cells, rnd_between(1, 32));
        next_seq[l]++;
        if (generator_optional)
          make_optional(id);
        if (!synced[l])
          sync_id[l] = id;
        context_busy[plane][l] = 1'b1;
        active[plane].push_back(id);
        return;
      end
    endfunction

    static function bit generate_cell(input int plane, output cell_t item);
      int k;
      int id;
      bit may_start;
      update_holds();
      may_start = generator_start && generator_plane_mask[plane] && generator_budget[plane] != 0
                  && outstanding < generator_backlog
                  && (generator_optional || outstanding + discard_held + queued_cells() < BACKLOG_LIMIT)
                  && active[plane].size() < generator_interleave;
      if (may_start && (active[plane].size() == 0 || rnd(100) < generator_start_pct))
        start_packet(plane);
      if (active[plane].size() == 0)
        return 1'b0;
      k = rnd(active[plane].size());
      id = active[plane][k];
      item.bits = build_cell(id, book[id].sent);
      item.id = id;
      item.index = book[id].sent;
      item.gap = 0;
      if (book[id].sent == book[id].cells - 1) begin
        active[plane].delete(k);
        context_busy[plane][int'(book[id].source[4:0])] = 1'b0;
      end
      if (generator_budget[plane] > 0)
        generator_budget[plane]--;
      return 1'b1;
    endfunction

    static function void note_sent(input int plane, input cell_t item, input real capture);
        if (item.id >= 0) begin
        book[item.id].sent++;
        book[item.id].last_capture = capture;
        if (!book[item.id].resolved) begin
          outstanding++;
          book[item.id].counted = 1'b1;
        end
      end
      send_time[plane].push_back(capture);
      send_limit[plane].push_back(core_rst_n && capture > credit_exempt_until && !grant_backlog[plane]
                                  ? credit_bound : 0);
      since_send[plane] = 0;
      if (burst_record && item.id >= 0) begin
        burst_cells.push_back(capture);
        if (book[item.id].sequence_number[0] && !sent_partner(item.id))
          burst_stored.push_back(capture);
      end
      model_cell(plane, item, capture);
      if (plane_measure) begin
        if (plane_cells[plane] == 0)
          plane_first[plane] = capture;
        plane_last[plane] = capture;
        plane_cells[plane]++;
      end
    endfunction

    // whether the earlier sequence of a pair has gone before this packet
    static function bit sent_partner(input int id);
      int key;
      key = record_key(book[id].source, book[id].sequence_number - 16'd1);
      return !key_map.exists(key) || book[key_map[key]].sent > 0;
    endfunction

    // the most captures that fall into any 32 core cycles
    static function int window_peak(input real times [$]);
      int peak;
      int last;
      peak = 0;
      last = 0;
      for (int first = 0; first < times.size(); first++) begin
        while (last < times.size() && times[last] < times[first] + 32.0 * core_period)
          last++;
        if (last - first > peak)
          peak = last - first;
      end
      return peak;
    endfunction

    // a cell for the first cycle after a reset, driven at the next fab_clk edge that has a credit
    static function bit send_first(input int plane, input int local_source);
      int id;
      if (context_busy[plane][local_source])
        return 1'b0;
      id = new_record({slice, 5'(local_source)}, next_seq[local_source]++, plane, 1, 32);
      make_optional(id);
      urgent[plane].push_back('{bits: build_cell(id, 0), id: id, index: 0, gap: 0});
      return 1'b1;
    endfunction

    static function void resolve_before(input int source, input int id);
      bit found;
      int front;
      found = 1'b0;
      foreach (pending[source][k])
        if (pending[source][k] == id)
          found = 1'b1;
      if (!found)
        return;
      while (pending[source].size() > 0) begin
        front = pending[source].pop_front();
        if (front == id)
          return;
        if (book[front].must && !book[front].delivered)
          fail($sformatf("source 0x%02h sequence 0x%04h was passed over by 0x%04h", source,
                         book[front].sequence_number, book[id].sequence_number));
        book[front].resolved = 1'b1;
        release_cells(front);
      end
    endfunction

    static function void take_first_beat();
      logic [6:0] source;
      logic [15:0] number;
      logic [47:0] expected;
      int key;
      int id;
      source = eg_desc[6:0];
      number = eg_desc[22:7];
      key = record_key(source, number);
      egress_busy = 1'b1;
      egress_index = 0;
      egress_desc = eg_desc;
      egress_id = -1;
      if (!key_map.exists(key)) begin
        fail($sformatf("packet never sent: source 0x%02h sequence 0x%04h", source, number));
        return;
      end
      id = key_map[key];
      egress_id = id;
      if (book[id].delivered) begin
        fail($sformatf("duplicate packet: source 0x%02h sequence 0x%04h", source, number));
        egress_id = -1;
        return;
      end
      if (!book[id].may)
        fail($sformatf("packet that must not leave: source 0x%02h sequence 0x%04h, %0d of %0d cells sent, %s",
                       source, number, book[id].sent, book[id].cells,
                       book[id].complete ? "complete" : "not complete"));
      expected = make_descriptor(source, number, book[id].cells, book[id].last_bytes, book[id].plane);
      if (eg_desc !== expected)
        fail($sformatf("descriptor 0x%012h, expected 0x%012h", eg_desc, expected));
      if (have_delivered[source] && !seq_after(number, last_delivered[source]))
        fail($sformatf("source 0x%02h sequence 0x%04h left after 0x%04h", source, number, last_delivered[source]));
      have_delivered[source] = 1'b1;
      last_delivered[source] = number;
      book[id].delivered = 1'b1;
      resolve_before(source, id);
      if (source[6:5] == slice && !synced[int'(source[4:0])]) begin
        synced[int'(source[4:0])] = 1'b1;
        sync_id[int'(source[4:0])] = -1;
      end
    endfunction

    static function void take_model_beat();
      beat_t expected;
      logic [6:0] source;
      source = eg_desc[6:0];
      if (expected_beats[source].size() == 0) begin
        fail($sformatf("unexpected beat of source 0x%02h sequence 0x%04h", source, eg_desc[22:7]));
        return;
      end
      expected = expected_beats[source].pop_front();
      if (eg_desc !== expected.desc || eg_first !== expected.first || eg_last !== expected.last
          || eg_data !== expected.data)
        fail($sformatf("beat of source 0x%02h: desc 0x%012h first %b last %b, model desc 0x%012h first %b last %b%s",
                       source, eg_desc, eg_first, eg_last, expected.desc, expected.first, expected.last,
                       eg_data !== expected.data ? ", payload differs" : ""));
    endfunction

    static function void take_beat();
      int id;
      beats++;
      beats_total++;
      last_beat_time = $realtime;
      if (eg_first === 1'b1)
        packets++;
      if (!egress_busy) begin
        if (eg_first !== 1'b1)
          fail("beat without eg_first outside a packet");
      end else begin
        if (eg_first !== 1'b0)
          fail("eg_first inside a packet");
        if (eg_desc !== egress_desc)
          fail("eg_desc changed inside a packet");
      end
      if (model_mode) begin
        take_model_beat();
        egress_busy = eg_last !== 1'b1;
        egress_desc = eg_desc;
        return;
      end
      if (!egress_busy)
        take_first_beat();
      id = egress_id;
      if (id >= 0) begin
        if (egress_index < book[id].cells && eg_data !== make_payload(book[id].salt, egress_index))
          fail($sformatf("payload of source 0x%02h sequence 0x%04h cell %0d", book[id].source,
                         book[id].sequence_number, egress_index));
        if (eg_last !== (egress_index == book[id].cells - 1))
          fail($sformatf("eg_last %0b on cell %0d of %0d (source 0x%02h sequence 0x%04h)", eg_last, egress_index,
                         book[id].cells, book[id].source, book[id].sequence_number));
        book[id].beats++;
        if (book[id].counted)
          outstanding--;
      end
      egress_index++;
      if (eg_last === 1'b1 || (id >= 0 && egress_index >= book[id].cells)) begin
        egress_busy = 1'b0;
        if (id >= 0) begin
          book[id].resolved = 1'b1;
          book[id].counted = 1'b0;
        end
      end
    endfunction

    // the core reset empties the slice from its third edge on
    static function void core_reset_effect();
      exact = 1'b0;
      contexts_unknown();
      foreach (book[id])
        if (!book[id].delivered && !book[id].resolved) begin
          book[id].may = 1'b0;
          book[id].must = 1'b0;
          book[id].resolved = 1'b1;
        end
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        synced[l] = 1'b0;
        sync_id[l] = -1;
      end
      for (int s = 0; s < SOURCES; s++) begin
        have_delivered[s] = 1'b0;
        pending[s].delete();
      end
      outstanding = 0;
      clear_holds();
      egress_busy = 1'b0;
      egress_id = -1;
    endfunction

    // written just after the edge and before the port copy that follows it
    static task drive_request(input bit request, input bit write, input logic [15:0] address,
                              input logic [31:0] data);
      #0.001;
      cfg_req = request;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = data;
    endtask

    static task cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] rdata, input bit now = 1'b0);
      int cycles;
      while (cfg_busy)
        @(posedge mgmt_clk);
      cfg_busy = 1'b1;
      if (!now) begin
        @(posedge mgmt_clk);
        while (!mgmt_rst_n)
          @(posedge mgmt_clk);
      end
      drive_request(1'b1, write, address, data);
      cfg_wait = 0;
      cfg_counting = 1'b1;
      cycles = 0;
      rdata = '0;
      forever begin
        @(posedge mgmt_clk);
        cycles++;
        if (!mgmt_rst_n) begin
          // the master is in the mgmt domain too: it drops the request and repeats it after the reset
          cfg_req <= 1'b0;
          while (!mgmt_rst_n)
            @(posedge mgmt_clk);
          cfg_req <= 1'b1;
          cfg_wait = 0;
          continue;
        end
        if (cfg_ack === 1'b1) begin
          rdata = cfg_rdata;
          break;
        end
        if (cfg_wait > CFG_ACK_LIMIT) begin
          fail($sformatf("no cfg_ack within %0d mgmt cycles (address 0x%04h)", CFG_ACK_LIMIT, address));
          cfg_wait = -100000;
        end
        if (cycles > 20000) begin
          fail($sformatf("register access to 0x%04h never acknowledged", address));
          break;
        end
      end
      cfg_counting = 1'b0;
      drive_request(1'b0, 1'(rnd(2)), 16'(next_random()), next_random());
      cfg_busy = 1'b0;
    endtask

    static task cfg_read(input logic [15:0] address, output logic [31:0] data);
      cfg_access(1'b0, address, 32'd0, data);
    endtask

    static task cfg_write_register(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      cfg_access(1'b1, address, data, unused);
    endtask

    static task expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      cfg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    // waits
    static task core_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task wait_ready();
      logic [31:0] data;
      int tries;
      tries = 0;
      do begin
        cfg_read(REG_STATUS, data);
        tries++;
      end while (data[0] !== 1'b1 && tries < 50);
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS.READY not set (STATUS 0x%08h)", data));
    endtask

    static task wait_credits();
      int cycles;
      bit full;
      cycles = 0;
      while (cycles < 4000) begin
        full = 1'b1;
        for (int p = 0; p < PLANES; p++)
          if (credits[p] != FIFO_DEPTH || queue[p].size() > 0 || active[p].size() > 0)
            full = 1'b0;
        if (full)
          return;
        @(posedge fab_clk);
        cycles++;
      end
      for (int p = 0; p < PLANES; p++)
        if (credits[p] != FIFO_DEPTH)
          fail($sformatf("plane %0d sender holds %0d credits at rest, expected %0d", p, credits[p], FIFO_DEPTH));
    endtask

    static task wait_sent();
      int cycles;
      bit empty;
      cycles = 0;
      while (cycles < 40000) begin
        empty = 1'b1;
        for (int p = 0; p < PLANES; p++)
          if (queue[p].size() > 0)
            empty = 1'b0;
        if (empty)
          return;
        @(posedge fab_clk);
        cycles++;
      end
      fail("directed cells were not sent");
    endtask

    static function void reset_expectations();
        for (int c = 0; c < C_COUNT; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
      cells_sent = 0;
      beats = 0;
      packets = 0;
      lazy_marks = 0;
    endfunction

    // resets
    static function void reset_asserted(input int which);
        if (which == 0) begin
        core_window = 1'b1;
        exact = 1'b0;
        // credits due inside a core reset come back only after READY
        for (int p = 0; p < PLANES; p++)
          foreach (send_limit[p][k])
            send_limit[p][k] = 0;
      end else if (which == 1) begin
        exact = 1'b0;
        contexts_unknown();
        foreach (book[id])
          if (!book[id].delivered && !book[id].resolved)
            make_optional(id);
      end
    endfunction

    static task reset_released(input int which);
        case (which)
        0: begin
          set_reset(0, 1'b1);
          credit_exempt_until = $realtime + 48.0 * core_period;
          reset_expectations();
          fork
            begin
              // a cell sent within 8 fab cycles of the release may be taken or discarded
              repeat (9) @(posedge fab_clk);
              if (core_rst_n)
                core_window = 1'b0;
            end
          join_none
        end
        1: begin
          set_reset(1, 1'b1);
          fab_release_time = $realtime;
        end
        default: set_reset(2, 1'b1);
      endcase
    endtask

    static function void set_reset(input int which, input logic level);
      case (which)
        0: core_rst_level = level;
        1: fab_rst_level = level;
        default: mgmt_rst_level = level;
      endcase
      -> reset_drive;
    endfunction

    static task assert_reset(input int which);
      set_reset(which, 1'b0);
      reset_asserted(which);
    endtask

    // released after exactly the minimum number of edges of every clock it must clear
    static task minimum_reset(input int which);
      assert_reset(which);
      fork
        repeat (8) @(posedge core_clk);
        if (which == 2)
          repeat (8) @(posedge mgmt_clk);
        else
          repeat (8) @(posedge fab_clk);
      join
      #0.005;
      reset_released(which);
    endtask

    static task all_resets_minimum();
        fork
        minimum_reset(0);
        minimum_reset(1);
        minimum_reset(2);
      join
    endtask

    // start-up
    static function void bench_defaults();
      generator_start = 1'b0;
      generator_optional = 1'b0;
      generator_first_source = 0;
      generator_sources = LOCAL_SOURCES;
      generator_min_cells = 1;
      generator_max_cells = 16;
      generator_long_pct = 0;
      generator_long_cells = 64;
      generator_interleave = 2;
      generator_start_pct = 40;
      generator_window = 12;
      generator_backlog = 600;
      generator_plane_mask = '1;
      generator_spacing = 1;
      for (int p = 0; p < PLANES; p++) begin
        generator_budget[p] = -1;
        gap_pct[p] = 0;
        hold[p] = 1'b0;
      end
    endfunction

    static function void bench_clear();
      bench_defaults();
      for (int p = 0; p < PLANES; p++) begin
        queue[p].delete();
        active[p].delete();
        plane_cells[p] = 0;
        since_send[p] = 0;
        for (int l = 0; l < LOCAL_SOURCES; l++)
          context_busy[p][l] = 1'b0;
      end
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        next_seq[l] = 16'(next_random());
        synced[l] = 1'b0;
        sync_id[l] = -1;
      end
      for (int s = 0; s < SOURCES; s++) begin
        have_delivered[s] = 1'b0;
        pending[s].delete();
        expected_beats[s].delete();
      end
      book.delete();
      key_map.delete();
      outstanding = 0;
      clear_holds();
      egress_busy = 1'b0;
      reset_expectations();
    endfunction

    static task configure(input logic [1:0] new_slice, input int timeout);
      wait_ready();
      expect_register(REG_ID, ID_VALUE, "ID");
      slice = new_slice;
      timeout_cycles = timeout;
      note($sformatf("slice %0d, timeout %0d core cycles", slice, timeout_cycles));
      cfg_write_register(REG_CONTROL, {30'd0, slice});
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
      wait_credits();
      core_cycles(60);
      expect_register(REG_STATUS, STATUS_IDLE, "STATUS at rest");
      reset_expectations();
      exact = 1'b1;
    endtask

    // all three resets together with every clock running, as at power-up
    static task power_up(input bit prime, input int timeout);
      bench_clear();
      for (int which = 0; which < 3; which++)
        set_reset(which, 1'b0);
      reset_asserted(0);
      reset_asserted(1);
      #(12.0 * mgmt_period + rnd(1000) / 1000.0);
      checks_on = 1'b1;
      fork
        begin
          #(rnd(3000) / 1000.0);
          reset_released(0);
        end
        begin
          #(rnd(3000) / 1000.0);
          reset_released(1);
        end
        begin
          #(rnd(3000) / 1000.0);
          reset_released(2);
        end
      join
      if (prime) begin
        configure(2'(rnd(4)), timeout);
        prime_sources();
      end else begin
        configure(2'd0, timeout);
        contexts_resync();
      end
    endtask

    // the first cell of every context after a reset is dropped, then each source is synchronized
    static task prime_sources();
      contexts_resync();
      flush_contexts();
      bench_defaults();
      generator_max_cells = 1;
      // one cell in 8 fab cycles on each plane keeps the one-cell packets within the window limit
      // however many of them are stored, so their credits are held to the 10-cycle bound
      generator_spacing = PRIME_SPACING;
      generator_start = 1'b1;
      for (int cycles = 0; cycles < 20000 && !all_synced(); cycles++)
        @(posedge core_clk);
      drain(100);
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (!synced[l])
          fail($sformatf("source %0d was not synchronized", l));
      bench_defaults();
    endtask

    static function bit all_synced();
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (!synced[l])
          return 1'b0;
      return 1'b1;
    endfunction

    static task flush_contexts();
        for (int l = 0; l < LOCAL_SOURCES; l++)
        for (int p = 0; p < PLANES; p++)
          if (!context_busy[p][l])
            queue_packet(p, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b1);
      wait_sent();
    endtask

    static task queue_packet(input int plane, input logic [6:0] source, input logic [15:0] number,
                             input int cells, input int last_bytes, input bit optional);
      int id;
      id = new_record(source, number, plane, cells, last_bytes);
      if (optional)
        make_optional(id);
      for (int k = 0; k < cells; k++)
        queue[plane].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
    endtask

    // after a reset nobody can tell which contexts still resynchronize: a flush and a probe per source
    // settle them, and every sequence lost unreported is passed by the timeout before counting restarts
    static task settle_sources();
      int probes [LOCAL_SOURCES];
      contexts_unknown();
      flush_contexts();
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
        probes[l] = last_record();
      end
      wait_sent();
      drain(200);
      core_cycles(2 * timeout_cycles + TIMEOUT_MARGIN);
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (!book[probes[l]].delivered)
          fail($sformatf("probe of source %0d after a reset never left", l));
      check_idle("after the flush");
      clear_counters();
    endtask

    // drain: stop new packets, finish the ones begun, wait for every packet that must leave
    static task drain(input int quiet_cycles);
      int cycles;
      int quiet;
      bit waiting;
      generator_start = 1'b0;
      for (int p = 0; p < PLANES; p++)
        hold[p] = 1'b0;
      cycles = 0;
      quiet = 0;
      while (cycles < 400000) begin
        @(posedge core_clk);
        cycles++;
        waiting = egress_busy;
        for (int p = 0; p < PLANES; p++)
          if (queue[p].size() > 0 || active[p].size() > 0)
            waiting = 1'b1;
        if (model_mode)
          for (int s = 0; s < SOURCES; s++)
            if (expected_beats[s].size() > 0)
              waiting = 1'b1;
        quiet = (eg_valid === 1'b1 || waiting) ? 0 : quiet + 1;
        if (quiet >= quiet_cycles && !missing_must(1'b0))
          break;
        if (quiet >= quiet_cycles + 16 * timeout_cycles + 3000)
          break;
      end
      void'(missing_must(1'b1));
    endtask

    // after a drain, packets that were allowed to vanish no longer hold their sources' windows
    static function void forget_optional();
        foreach (book[id])
        if (!book[id].delivered && !book[id].must) begin
          book[id].may = 1'b0;
          book[id].resolved = 1'b1;
          release_cells(id);
        end
      for (int s = 0; s < SOURCES; s++)
        while (pending[s].size() > 0 && book[pending[s][0]].resolved && !book[pending[s][0]].must)
          void'(pending[s].pop_front());
      outstanding = 0;
    endfunction

    static function bit missing_must(input bit report);
      int shown;
      shown = 0;
      foreach (book[id])
        if (book[id].must && !book[id].delivered) begin
          if (report && shown < 8)
            fail($sformatf("packet never left: source 0x%02h sequence 0x%04h plane %0d, %0d cells",
                           book[id].source, book[id].sequence_number, book[id].plane, book[id].cells));
          shown++;
        end
      if (report && model_mode)
        for (int s = 0; s < SOURCES; s++)
          if (expected_beats[s].size() > 0) begin
            fail($sformatf("%0d beats of source 0x%02h never left", expected_beats[s].size(), s));
            shown++;
          end
      if (report && shown > 8)
        fail($sformatf("%0d packets that must leave never left", shown));
      return shown > 0;
    endfunction

    // counters against the model
    static task check_counters(input string when);
      logic [31:0] value [C_COUNT];
      longint drops;
      for (int c = 0; c < C_COUNT; c++)
        cfg_read(counter_address(c), value[c]);
      drops = 0;
      for (int c = C_CRC; c <= C_RESYNC; c++)
        drops += value[c];
      note($sformatf("%s: in %0d out %0d packets %0d crc %0d source %0d format %0d long %0d noslot %0d resync %0d lost %0d window %0d skip %0d",
                     when, value[C_CELL_IN], value[C_CELL_OUT], value[C_PKT_OUT], value[C_CRC], value[C_SOURCE],
                     value[C_FORMAT], value[C_LONG], value[C_NOSLOT], value[C_RESYNC], value[C_LOST],
                     value[C_WINDOW], value[C_SKIP]));
      if (value[C_PKT_OUT] != packets)
        fail($sformatf("%s: PKT_OUT %0d, %0d packets seen", when, value[C_PKT_OUT], packets));
      if (value[C_CELL_OUT] != beats)
        fail($sformatf("%s: CELL_OUT %0d, %0d beats seen", when, value[C_CELL_OUT], beats));
      if (!exact) begin
        if (drops + value[C_CELL_IN] > cells_sent)
          fail($sformatf("%s: CELL_IN %0d and drops %0d exceed the %0d cells sent", when, value[C_CELL_IN], drops,
                         cells_sent));
        return;
      end
      if (drops + value[C_CELL_IN] != cells_sent)
        fail($sformatf("%s: CELL_IN %0d and drops %0d do not add up to the %0d cells sent", when, value[C_CELL_IN],
                       drops, cells_sent));
      for (int c = C_CRC; c <= C_SKIP; c++)
        check_range(when, c, value[c], count_low[c], count_high[c] + (c == C_SKIP ? lazy_marks : 0));
      check_range(when, C_CELL_IN, value[C_CELL_IN], count_low[C_CELL_IN], count_high[C_CELL_IN]);
    endtask

    static function void check_range(input string when, input int index, input longint value, input longint low,
                                     input longint high);
        if (value >= low && value <= high)
        return;
      if (low == high)
        fail($sformatf("%s: %s is %0d, expected %0d", when, counter_name(index), value, low));
      else
        fail($sformatf("%s: %s is %0d, expected %0d to %0d", when, counter_name(index), value, low, high));
    endfunction

    static task clear_counters();
        for (int c = 0; c < C_COUNT; c++)
        cfg_write_register(counter_address(c), next_random());
      reset_expectations();
      exact = 1'b1;
    endtask

    static task check_idle(input string when);
      wait_credits();
      core_cycles(100);
      expect_register(REG_STATUS, STATUS_IDLE, when);
    endtask

    static task play_model_case(input string name, input int bound = CREDIT_LIMIT);
      string path;
      int count;
      logic [31:0] data;
      path = {"tests/cases/model/", name};
      for (int k = 0; k < 4096; k++) begin
        case_stimulus[k] = 'x;
        case_egress[k] = 'x;
      end
      for (int k = 0; k < 64; k++) begin
        case_writes[k] = 'x;
        case_totals[k] = 'x;
      end
      $readmemh({path, ".stim"}, case_stimulus);
      $readmemh({path, ".egress"}, case_egress);
      $readmemh({path, ".regs"}, case_writes);
      $readmemh({path, ".counters"}, case_totals);
      if ($isunknown(case_stimulus[0]) || $isunknown(case_egress[0]) || $isunknown(case_writes[0])
          || $isunknown(case_totals[0])) begin
        fail($sformatf("model case %s is missing or unreadable", name));
        return;
      end
      for (int k = 0; !$isunknown(case_stimulus[k]) && case_stimulus[k] != '1; k++)
        if (int'(case_stimulus[k][315:312]) >= PLANES) begin
          fail($sformatf("model case %s sends on plane %0d, and the slice has %0d planes", name,
                         case_stimulus[k][315:312], PLANES));
          return;
        end

      power_up(1'b0, TIMEOUT_RESET);
      model_mode = 1'b1;
      model_on = 1'b0;
      for (int k = 0; !$isunknown(case_writes[k]) && case_writes[k] != '1; k++) begin
        cfg_write_register(case_writes[k][47:32], case_writes[k][31:0]);
        if (case_writes[k][47:32] == REG_CONTROL)
          slice = case_writes[k][1:0];
      end
      count = 0;
      for (int k = 0; !$isunknown(case_egress[k]) && case_egress[k] != '1; k++) begin
        expected_beats[int'(case_egress[k][270:264])].push_back('{desc: case_egress[k][311:264],
                                                                 first: case_egress[k][260],
                                                                 last: case_egress[k][256],
                                                                 data: case_egress[k][255:0]});
        count++;
      end
      @(posedge fab_clk);
      for (int k = 0; !$isunknown(case_stimulus[k]) && case_stimulus[k] != '1; k++)
        queue[int'(case_stimulus[k][315:312])].push_back('{bits: case_stimulus[k][295:0], id: -1, index: 0,
                                                          gap: int'(case_stimulus[k][311:296])});
      for (int p = 0; p < PLANES; p++)
        since_send[p] = 0;
      credit_bound = bound;
      wait_sent();
      credit_bound = CREDIT_LIMIT;
      drain(200);
      for (int k = 0; !$isunknown(case_totals[k]) && case_totals[k] != '1; k++) begin
        cfg_read(case_totals[k][47:32], data);
        if (data !== case_totals[k][31:0])
          fail($sformatf("model case %s: register 0x%04h reads 0x%08h, model 0x%08h", name, case_totals[k][47:32],
                         data, case_totals[k][31:0]));
      end
      note($sformatf("model case %s: %0d beats", name, count));
      model_mode = 1'b0;
      model_on = 1'b1;
    endtask

    // rates
    static task measure_egress(input int skip_beats, input int window_beats, output real gbps);
      longint start_beat;
      real start_time;
      int cycles;
      cycles = 0;
      while (beats_total < skip_beats && cycles < 400000) begin
        @(posedge core_clk);
        cycles++;
      end
      start_beat = beats_total;
      start_time = last_beat_time;
      while (beats_total < start_beat + window_beats && cycles < 400000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (beats_total < start_beat + window_beats || last_beat_time <= start_time) begin
        fail("egress stalled while its rate was measured");
        gbps = 0.0;
        return;
      end
      gbps = 256.0 * (beats_total - start_beat) / (last_beat_time - start_time);
      note($sformatf("egress window %0.1f to %0.1f ns, %0d beats", start_time, last_beat_time,
                     beats_total - start_beat));
      $display("FIGURE egress_window_start_ns %0.1f", start_time);
      $display("FIGURE egress_window_end_ns %0.1f", last_beat_time);
    endtask

    static task measure_egress_time(input real length_ns, output real gbps, output real fraction);
      longint start_beat;
      real start_time;
      @(posedge core_clk);
      start_beat = beats_total;
      start_time = core_edge_time;
      #(length_ns);
      @(posedge core_clk);
      gbps = 256.0 * (beats_total - start_beat) / (core_edge_time - start_time);
      fraction = (beats_total - start_beat) * core_period / (core_edge_time - start_time);
    endtask

    // tests
    static task test_workload();
      real gbps;
      power_up(1'b1, TIMEOUT_RESET);
      generator_min_cells = 1;
      generator_max_cells = 12;
      generator_long_pct = 15;
      generator_long_cells = 64;
      generator_interleave = 3;
      generator_backlog = 700;
      ready_mode = READY_HIGH;
      generator_start = 1'b1;
      measure_egress(1500, 6000, gbps);
      $display("FIGURE egress_gbps %0.1f", gbps);
      drain(400);
      check_counters("workload");
      check_idle("workload at rest");
    endtask

    static task test_burst();
      real worst;
      real gbps;
      power_up(1'b1, TIMEOUT_RESET);
      wait_credits();
      generator_min_cells = 8;
      generator_max_cells = 32;
      generator_interleave = 2;
      generator_window = 15;
      generator_backlog = 100000;
      credit_check = 1'b0;
      for (int p = 0; p < PLANES; p++) begin
        generator_budget[p] = 288;
        plane_cells[p] = 0;
      end
      plane_measure = 1'b1;
      generator_start = 1'b1;
      wait_budget();
      plane_measure = 1'b0;
      worst = 1.0e9;
      for (int p = 0; p < PLANES; p++) begin
        gbps = 256.0 * plane_cells[p] / (plane_last[p] - plane_first[p] + fab_period);
        note($sformatf("plane %0d: %0d cells in %0.1f ns, %0.1f Gb/s", p, plane_cells[p],
                       plane_last[p] - plane_first[p] + fab_period, gbps));
        if (gbps < worst)
          worst = gbps;
      end
      $display("FIGURE ingress_plane_gbps %0.1f", worst);
      drain(400);
      credit_check = 1'b1;
      check_counters("burst");
      check_idle("burst at rest");
    endtask

    static task wait_budget();
      int cycles;
      bit done;
      cycles = 0;
      while (cycles < 100000) begin
        done = 1'b1;
        for (int p = 0; p < PLANES; p++)
          if (generator_budget[p] > 0 || active[p].size() > 0)
            done = 1'b0;
        if (done)
          return;
        @(posedge fab_clk);
        cycles++;
      end
      fail("the generator's budget was not sent");
    endtask

    // one-cell packets in pairs, the later sequence first on one plane and its partner a few cycles
    // later on the other, so that the later one is stored; every stored sequence is odd, which puts
    // all of them into one window macro
    static task window_pairs(input int pairs, input int stored_plane, input real stored_per_cycle);
      int partner_plane;
      int start;
      int last_send [PLANES];
      int id;
      int l;
      real spacing;
      logic [15:0] number;
      partner_plane = (stored_plane + 1) % PLANES;
      spacing = core_period / fab_period / stored_per_cycle;

      // each source starts at an even sequence
      for (l = 0; l < generator_sources; l++)
        if (next_seq[l][0])
          queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      drain(100);

      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      for (int k = 0; k < pairs; k++) begin
        l = k % generator_sources;
        number = next_seq[l];
        next_seq[l] += 2;
        start = 1 + int'($floor(k * spacing));
        id = new_record({slice, 5'(l)}, number, partner_plane, 1, rnd_between(1, 32));
        queue[partner_plane].push_back('{bits: build_cell(id, 0), id: id, index: 0,
                                         gap: start + WINDOW_PAIR_DELAY - last_send[partner_plane]});
        last_send[partner_plane] = start + WINDOW_PAIR_DELAY;
        id = new_record({slice, 5'(l)}, number + 16'd1, stored_plane, 1, rnd_between(1, 32));
        queue[stored_plane].push_back('{bits: build_cell(id, 0), id: id, index: 0,
                                        gap: start - last_send[stored_plane]});
        last_send[stored_plane] = start;
      end
      wait_sent();
      drain(100);
    endtask

    // one-cell packets in bursts at the window limit: every plane sends at full rate, first the later
    // sequence of its pairs and then the earlier sequence of the pairs that the plane before it began, so
    // that every later sequence is stored, and all of them odd, into one window macro; the pause makes
    // the burst period one fab cycle longer than any 32 core cycles
    static task window_bursts(input int bursts);
      int length;
      int half;
      int period;
      int start;
      int last_send [PLANES];
      int l;
      int id;
      int partner_plane;
      int partner [PLANES][$];
      length = BURST_CELLS / PLANES;
      half = length / 2;
      period = int'($floor(32.0 * core_period / fab_period)) + 1 + burst_margin;

      // each source starts at an even sequence
      for (l = 0; l < LOCAL_SOURCES; l++)
        if (next_seq[l][0])
          queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      drain(100);

      burst_cells.delete();
      burst_stored.delete();
      burst_record = 1'b1;
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      l = 0;
      for (int k = 0; k < bursts; k++) begin
        start = 1 + k * period;
        for (int i = 0; i < half; i++)
          for (int p = 0; p < PLANES; p++) begin
            partner[p].push_back(new_record({slice, 5'(l)}, next_seq[l], (p + 1) % PLANES, 1, rnd_between(1, 32)));
            id = new_record({slice, 5'(l)}, next_seq[l] + 16'd1, p, 1, rnd_between(1, 32));
            next_seq[l] += 2;
            queue[p].push_back('{bits: build_cell(id, 0), id: id, index: 0, gap: start + i - last_send[p]});
            last_send[p] = start + i;
            l = (l + 1) % LOCAL_SOURCES;
          end
        for (int i = 0; i < half; i++)
          for (int p = 0; p < PLANES; p++) begin
            partner_plane = (p + 1) % PLANES;
            id = partner[p][i];
            queue[partner_plane].push_back('{bits: build_cell(id, 0), id: id, index: 0,
                                             gap: start + half + i - last_send[partner_plane]});
            last_send[partner_plane] = start + half + i;
          end
        for (int p = 0; p < PLANES; p++)
          partner[p].delete();
      end
      wait_sent();
      burst_record = 1'b0;
      drain(100);
    endtask

    static task test_small();
      real gbps;
      real guaranteed;
      int cells;
      int stored;
      // the case sends one-cell packets at the full rate of every plane, beyond the egress rate
      play_model_case("one_cell", SATURATED_CREDIT_LIMIT);
      power_up(1'b1, TIMEOUT_RESET);
      generator_sources = 16;

      // out-of-order packets below the window limit keep the 10-cycle bound
      credit_phase_worst = 0;
      window_pairs(WINDOW_PAIRS, 0, WINDOW_STORED_PER_CYCLE);
      window_pairs(WINDOW_PAIRS, 1 % PLANES, WINDOW_STORED_PER_CYCLE);
      wait_credits();
      $display("FIGURE small_window_credit_cycles %0d", credit_phase_worst);
      check_counters("small below the window limit");

      // bursts at the window limit keep it too
      credit_phase_worst = 0;
      window_bursts(WINDOW_BURSTS);
      wait_credits();
      cells = window_peak(burst_cells);
      stored = window_peak(burst_stored);
      $display("FIGURE small_burst_peak_cells %0d", cells);
      $display("FIGURE small_burst_peak_stored %0d", stored);
      $display("FIGURE small_burst_credit_cycles %0d", credit_phase_worst);
      if (cells > 32 || stored > 16)
        fail($sformatf("bursts sent %0d cells and %0d stored packets in 32 core cycles, beyond the window limit",
                       cells, stored));
      check_counters("small in bursts at the window limit");

      // a standing backlog of one-cell packets saturates the windows
      clear_counters();
      generator_min_cells = 1;
      generator_max_cells = 1;
      generator_interleave = 1;
      generator_start_pct = 100;
      generator_backlog = 500;
      credit_phase_worst = 0;
      credit_bound = SATURATED_CREDIT_LIMIT;
      generator_start = 1'b1;
      measure_egress(beats_total + 1000, 5000, gbps);
      $display("FIGURE small_egress_gbps %0.1f", gbps);
      guaranteed = SATURATED_CELLS_PER_CYCLE * 256.0 / core_period;
      if (gbps < guaranteed)
        fail($sformatf("%0.1f Gb/s delivered with the windows saturated, at least %0.1f guaranteed", gbps,
                       guaranteed));
      drain(400);
      credit_bound = CREDIT_LIMIT;
      check_counters("small");
      check_idle("small at rest");
      $display("FIGURE small_saturated_credit_cycles %0d", credit_phase_worst);
    endtask

    // an access on every port in the first cycle after a reset ends
    static task first_cycle_accesses(input int which);
      logic [31:0] data;
      int plane;
      int l;
      bit sent;
      ready_mode = READY_HIGH;

      // a fab reset leaves the sender without credits, so its cell goes with the first one granted
      l = LOCAL_SOURCES - 1;
      sent = 1'b0;
      plane = rnd(PLANES);
      for (int k = 0; k < PLANES && !sent; k++)
        sent = send_first((plane + k) % PLANES, l);
      if (!sent)
        queue_packet(plane, {slice, 5'(l)}, next_seq[l]++, 1, 32, 1'b1);
      cfg_access(1'b0, REG_ID, 32'd0, data, 1'b1);
      if (data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after reset %0d gives 0x%08h", which, data));
    endtask

    static task reset_in_traffic(input int which, input real length);
      generator_start = 1'b1;
      #(1500.0 + rnd(1000));
      // cells sent during a core reset are taken and discarded, so the planes go on for a third of it
      assert_reset(which);
      #(length / 3.0);
      if (which == 0)
        for (int p = 0; p < PLANES; p++)
          hold[p] = 1'b1;
      #(2.0 * length / 3.0);
      reset_released(which);
      first_cycle_accesses(which);
      generator_start = 1'b0;
      if (which != 2)
        wait_ready();
      if (which == 0) begin
        cfg_write_register(REG_CONTROL, {30'd0, slice});
        cfg_write_register(REG_TIMEOUT, timeout_cycles);
      end
      drain(300);
      core_cycles(3 * timeout_cycles);
      check_counters($sformatf("after reset %0d", which));
      if (which != 2) begin
        check_idle($sformatf("at rest after reset %0d", which));
        settle_sources();
      end
      ready_mode = READY_RANDOM;
      generator_start = 1'b1;
      #(2000.0);
      drain(300);
      check_counters($sformatf("traffic after reset %0d", which));
    endtask

    static task test_resets();
      power_up(1'b1, 600);
      generator_sources = 28;
      generator_window = 8;
      generator_max_cells = 10;
      ready_mode = READY_RANDOM;
      ready_pct = 80;
      for (int p = 0; p < PLANES; p++)
        gap_pct[p] = 40;
      reset_in_traffic(1, 20.0 + rnd(20));
      reset_in_traffic(0, 20.0 + rnd(20));
      reset_in_traffic(2, 40.0 + rnd(40));
      expect_register(REG_TIMEOUT, timeout_cycles, "TIMEOUT after a mgmt reset");
      expect_register(REG_CONTROL, {30'd0, slice}, "CONTROL after a mgmt reset");
      check_idle("resets at rest");
    endtask

    // a probe packet after each reset shows that the crossing was left consistent
    static task sweep_point(input int which, input real offset, input int plane);
      int l;
      int probe;
      l = LOCAL_SOURCES - 1 - plane;
      queue_packet(plane, {slice, 5'(l)}, next_seq[l]++, 1, 32, 1'b1);
      wait_sent();
      #(offset);
      minimum_reset(which);
      wait_ready();
      if (which == 0) begin
        cfg_write_register(REG_CONTROL, {30'd0, slice});
        cfg_write_register(REG_TIMEOUT, timeout_cycles);
      end
      context_state[plane][l] = S_UNKNOWN;
      queue_packet(plane, {slice, 5'(l)}, next_seq[l]++, 1, 32, 1'b1);
      queue_packet(plane, {slice, 5'(l)}, next_seq[l]++, 2, rnd_between(1, 32), 1'b0);
      probe = last_record();
      drain(60);
      if (!book[probe].delivered)
        fail($sformatf("probe after reset %0d at offset %0.3f ns never left", which, offset));
      wait_credits();
    endtask

    static task handshake_point(input int which, input real offset);
      logic [31:0] value;
      logic [31:0] data;
      value = 32'(rnd_between(1000, 5000));
      fork
        cfg_write_register(REG_TIMEOUT, value);
        begin
          @(posedge mgmt_clk);
          #(offset);
          minimum_reset(which);
        end
      join
      if (which == 0) begin
        // a write that met a core reset either waited for it or was done before it
        cfg_read(REG_TIMEOUT, data);
        if (data !== value && data !== TIMEOUT_RESET)
          fail($sformatf("TIMEOUT reads 0x%08h after a core reset during its write of 0x%08h", data, value));
        wait_ready();
        cfg_write_register(REG_CONTROL, {30'd0, slice});
      end else begin
        expect_register(REG_TIMEOUT, value, "TIMEOUT written across a mgmt reset");
      end
      expect_register(REG_ID, ID_VALUE, "ID after a reset in the handshake");
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
    endtask

    // a read that meets a reset returns the register's value, sampled before or after the reset, and
    // a write just before it makes an acknowledge without a read show as zero
    static task handshake_read_point(input int which, input real offset);
      logic [31:0] data;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
      fork
        cfg_read(REG_ID, data);
        begin
          @(posedge mgmt_clk);
          #(offset);
          minimum_reset(which);
        end
      join
      if (data !== ID_VALUE)
        fail($sformatf("ID reads 0x%08h across reset %0d at %0.3f ns into the handshake", data, which, offset));
      if (which == 0) begin
        wait_ready();
        cfg_write_register(REG_CONTROL, {30'd0, slice});
        cfg_write_register(REG_TIMEOUT, timeout_cycles);
      end
    endtask

    static task test_reset_min();
      // start from whatever the flops hold, with the resets released
      for (int which = 0; which < 3; which++)
        set_reset(which, 1'b1);
      bench_clear();
      repeat (5) @(posedge mgmt_clk);
      all_resets_minimum();
      checks_on = 1'b1;
      configure(2'(rnd(4)), 300);
      prime_sources();
      check_idle("after power-up at minimum length");

      // each reset alone and all together in traffic
      generator_sources = 24;
      generator_window = 8;
      generator_max_cells = 6;
      ready_mode = READY_RANDOM;
      ready_pct = 70;
      for (int which = 0; which < 4; which++) begin
        generator_start = 1'b1;
        #(300.0 + rnd(300));
        if (which == 3)
          all_resets_minimum();
        else
          minimum_reset(which);
        generator_start = 1'b0;
        wait_ready();
        if (which == 0 || which == 3) begin
          cfg_write_register(REG_CONTROL, {30'd0, slice});
          cfg_write_register(REG_TIMEOUT, timeout_cycles);
        end
        drain(100);
        core_cycles(3 * timeout_cycles);
        check_idle($sformatf("after minimum reset %0d in traffic", which));
        if (which != 2)
          settle_sources();
      end

      // the reset edge swept over the crossing of one cell
      ready_mode = READY_HIGH;
      for (int k = 0; k < 14; k++) begin
        sweep_point(1, k * 0.75 + rnd(100) / 1000.0, k % PLANES);
        sweep_point(0, k * 0.75 + rnd(100) / 1000.0, (k + 1) % PLANES);
      end

      // and over the register handshake
      for (int k = 0; k < 20; k++) begin
        handshake_point(2, k * core_period + rnd(100) / 1000.0);
        handshake_point(0, k * core_period + rnd(100) / 1000.0);
        handshake_read_point(2, k * core_period + rnd(100) / 1000.0);
        handshake_read_point(0, k * core_period + rnd(100) / 1000.0);
      end
      check_idle("at the end of the sweeps");
    endtask

    // error cases
    static task send_error_packet(input int kind, input int plane, input int local_source);
      logic [6:0] source;
      logic [15:0] number;
      logic [39:0] header;
      int cells;
      int first;
      int k;
      source = {slice, 5'(local_source)};
      // a packet shown to another slice leaves no hole in this source's sequence
      number = next_seq[local_source];
      if (kind != 3)
        next_seq[local_source]++;
      cells = kind == 5 ? MAX_CELLS + 1 : rnd_between(3, 8);
      first = queue[plane].size();
      queue_packet(plane, source, number, cells, rnd_between(1, 32), 1'b0);
      case (kind)
        0: queue[plane][first].bits[32] ^= 1'b1;
        1: queue[plane][first + 1].bits[33] ^= 1'b1;
        2: queue[plane][first + cells - 1].bits[39] ^= 1'b1;
        3: begin
          for (int j = 0; j < cells; j++) begin
            header = queue[plane][first + j].bits[39:0];
            header[31:30] = header[31:30] ^ 2'(rnd_between(1, 3));
            queue[plane][first + j].bits[39:0] = {crc8(header[31:0]), header[31:0]};
          end
        end
        4: begin
          k = rnd_between(1, cells - 1);
          header = queue[plane][first + k].bits[39:0];
          header[7:2] = k == cells - 1 ? (rnd(2) ? 6'd0 : 6'(rnd_between(33, 63))) : 6'(rnd_between(1, 31));
          queue[plane][first + k].bits[39:0] = {crc8(header[31:0]), header[31:0]};
        end
        default: ;
      endcase
    endtask

    static task test_errors();
      int worst_packet;
      int plane;
      play_model_case("crc");
      play_model_case("format");
      play_model_case("source");
      play_model_case("long");

      power_up(1'b1, 800);
      generator_sources = 24;
      generator_max_cells = 10;
      generator_window = 10;
      for (int p = 0; p < PLANES; p++)
        gap_pct[p] = 50;
      ready_mode = READY_RANDOM;
      ready_pct = 90;

      // a queued packet of 256 or 257 cells holds a generated packet on its plane back for about 760 core
      // cycles, and the release timeout would pass that packet if a later one of its source completed on the
      // other plane meanwhile, so the timeout is sized as in the random run
      worst_packet = (generator_max_cells * generator_interleave + MAX_CELLS + 1) * 100 / (100 - gap_pct[0]);
      timeout_cycles = 3 * worst_packet + 1000;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
      note($sformatf("errors: timeout %0d core cycles", timeout_cycles));
      generator_start = 1'b1;

      // one queued packet at most waits on a plane, so that the timeout above covers the hold-back
      for (int round = 0; round < 3; round++)
        for (int kind = 0; kind < 6; kind++) begin
          #(300.0 + rnd(300));
          plane = rnd(PLANES);
          while (queue[plane].size() > 0)
            @(posedge fab_clk);
          send_error_packet(kind, plane, 24 + rnd(8));
        end

      // exactly 256 cells is still a good packet
      plane = rnd(PLANES);
      while (queue[plane].size() > 0)
        @(posedge fab_clk);
      queue_packet(plane, {slice, 5'd31}, next_seq[31]++, MAX_CELLS, rnd_between(1, 32), 1'b0);
      #(500.0);
      drain(300);
      core_cycles(2 * timeout_cycles + TIMEOUT_MARGIN);
      check_counters("errors");
      check_idle("errors at rest");
    endtask

    // a source that stops in mid-packet on every plane holds 40 cells on each until the context timeout
    static task stall_one_source(input int local_source, input bit alone);
      logic [31:0] data;
      real stop_time;
      int ids [PLANES];
      for (int p = 0; p < PLANES; p++) begin
        queue_packet(p, {slice, 5'(local_source)}, next_seq[local_source]++, 60, 32, 1'b0);
        ids[p] = last_record();
        repeat (20)
          void'(queue[p].pop_back());
      end
      wait_sent();
      stop_time = $realtime;
      core_cycles(100);
      cfg_read(REG_STATUS, data);
      if (alone && data[26:16] != SLOTS_IDLE - PLANES * 40)
        fail($sformatf("FREE_SLOTS %0d while a stalled source holds %0d cells", data[26:16], PLANES * 40));
      if (alone) begin
        while ($realtime < stop_time + 0.9 * timeout_cycles * core_period)
          core_cycles(10);
        cfg_read(REG_STATUS, data);
        if (data[26:16] != SLOTS_IDLE - PLANES * 40)
          fail($sformatf("FREE_SLOTS %0d before one timeout period, expected %0d", data[26:16],
                         SLOTS_IDLE - PLANES * 40));
      end
      while ($realtime < stop_time + (2 * timeout_cycles + TIMEOUT_MARGIN) * core_period + 10.0)
        core_cycles(10);
      if (alone) begin
        cfg_read(REG_STATUS, data);
        if (data[26:16] != SLOTS_IDLE)
          fail($sformatf("FREE_SLOTS %0d after the context timeout, expected %0d", data[26:16], SLOTS_IDLE));
      end
      for (int p = 0; p < PLANES; p++) begin
        count_event(C_LOST);
        doom(ids[p]);
        context_state[p][local_source] = S_DROPPING;
        context_seq[p][local_source] = book[ids[p]].sequence_number;
        context_long[p][local_source] = 1'b0;
      end

      // the rest of each stalled packet arrives late and is dropped
      for (int p = 0; p < PLANES; p++)
        for (int k = 40; k < 60; k++)
          queue[p].push_back('{bits: build_cell(ids[p], k), id: ids[p], index: k, gap: 0});
      wait_sent();
    endtask

    static task release_timeout_case(input int local_source);
      logic [6:0] source;
      logic [15:0] expected;
      int later;
      int late;
      int distant;
      real start;
      real latency;
      real longest;
      source = {slice, 5'(local_source)};
      expected = next_seq[local_source];

      // the expected packet is never sent
      queue_packet(1 % PLANES, source, expected + 16'd1, 3, 17, 1'b0);
      later = last_record();
      wait_sent();
      start = book[later].last_capture;
      watch_first_valid = 1'b1;
      while (!book[later].delivered && $realtime < start + (timeout_cycles + 200) * core_period)
        core_cycles(10);
      // eg_valid rose one edge before the bench saw it, and the last cell was on pl_cell for the fab cycle
      // before its capture, so the bounds are taken from each end of that cycle
      latency = (first_valid_time - core_period - start) / core_period;
      longest = latency + fab_period / core_period;
      if (!book[later].delivered)
        fail("the packet behind a missing one was not released by the timeout");
      else if (latency < timeout_cycles || longest > timeout_cycles + TIMEOUT_MARGIN)
        fail($sformatf("release timeout after %0.1f to %0.1f core cycles, expected %0d to %0d", latency, longest,
                       timeout_cycles, timeout_cycles + TIMEOUT_MARGIN));
      note($sformatf("release timeout after %0.1f core cycles", latency));
      count_event(C_SKIP);

      // then the late packet behind E and one far ahead of the window, with an in-order one
      queue_packet(2 % PLANES, source, expected, 2, 9, 1'b0);
      late = last_record();
      make_optional(late);
      book[late].may = 1'b0;
      count_event(C_WINDOW);
      queue_packet(3 % PLANES, source, expected + 16'd40, 1, 5, 1'b0);
      distant = last_record();
      make_optional(distant);
      book[distant].may = 1'b0;
      count_event(C_WINDOW);
      queue_packet(0, source, expected + 16'd2, 1, 5, 1'b0);
      next_seq[local_source] = expected + 16'd3;
      wait_sent();
      core_cycles(300);
    endtask

    static task kill_case(input int local_source);
      logic [6:0] source;
      logic [15:0] expected;
      int partial;
      int later;
      source = {slice, 5'(local_source)};
      expected = next_seq[local_source];
      next_seq[local_source] += 2;
      queue_packet(0, source, expected, 10, 32, 1'b0);
      partial = last_record();
      repeat (4)
        void'(queue[0].pop_back());
      queue_packet(1 % PLANES, source, expected + 16'd1, 2, 30, 1'b0);
      later = last_record();
      wait_sent();
      while (!book[later].delivered
             && $realtime < book[later].last_capture + (2 * timeout_cycles + 200) * core_period)
        core_cycles(10);
      if (!book[later].delivered)
        fail("the packet behind a stalled one was not released");

      // the kill and the context timeout race for the stalled packet, and either passes E
      count_maybe(C_SKIP);
      count_event(C_LOST);
      doom(partial);
      for (int k = 6; k < 10; k++)
        queue[0].push_back('{bits: build_cell(partial, k), id: partial, index: k, gap: 0});
      context_state[0][local_source] = S_DROPPING;
      context_seq[0][local_source] = expected;
      context_long[0][local_source] = 1'b0;
      wait_sent();
      core_cycles(100);
    endtask

    // a pause inside the context timeout's band may or may not end the packet
    static task band_case(input int local_source);
      int id;
      queue_packet(0, {slice, 5'(local_source)}, next_seq[local_source]++, 4, 32, 1'b0);
      id = last_record();
      repeat (2)
        void'(queue[0].pop_back());
      wait_sent();
      core_cycles(3 * timeout_cycles / 2);
      for (int k = 2; k < 4; k++)
        queue[0].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
      wait_sent();
      drain(100);
      if (book[id].delivered)
        note("the packet paused inside the context timeout's band left");
      else
        note("the packet paused inside the context timeout's band was discarded");
    endtask

    // complete packets in the window leave in order when the source loses its flag
    static task window_drain_case(input int local_source);
      logic [6:0] source;
      logic [15:0] expected;
      int one;
      int three;
      source = {slice, 5'(local_source)};
      expected = next_seq[local_source];
      queue_packet(1 % PLANES, source, expected + 16'd1, 2, 3, 1'b0);
      one = last_record();
      queue_packet(2 % PLANES, source, expected + 16'd3, 1, 3, 1'b0);
      three = last_record();
      for (int k = 0; k < 8; k++) begin
        queue_packet(3 % PLANES, source, expected + 16'd100 + 16'(k), 1, 4, 1'b1);
        count_maybe(C_WINDOW);
        wait_sent();
        #((timeout_cycles * core_period) / 2.0);
      end
      count_maybe(C_SKIP);
      count_maybe(C_SKIP);
      next_seq[local_source] = expected + 16'd108;
      drain(200);
      if (!book[one].delivered || !book[three].delivered)
        fail("complete packets in the window did not leave before the source lost its flag");
    endtask

    // a source that jumps far ahead loses its flag at a tick and is adopted
    static task jump_case(input int local_source);
      logic [6:0] source;
      logic [15:0] start;
      real first_time;
      real capture;
      int ids [$];
      int id;
      source = {slice, 5'(local_source)};
      start = next_seq[local_source] + 16'd5000;
      first_time = 0.0;
      for (int k = 0; k < 16; k++) begin
        queue_packet(rnd(PLANES), source, start + 16'(k), 2, 20, 1'b0);
        id = last_record();
        ids.push_back(id);
        wait_sent();
        capture = book[id].last_capture;
        if (k == 0)
          first_time = capture;
        // the first packet out of the window is discarded, the flag is lost within 2 x TIMEOUT + 64 core
        // cycles after it, and each packet was on pl_cell in the fab cycle before its capture
        if (k == 0) begin
          make_optional(id);
          book[id].may = 1'b0;
          count_event(C_WINDOW);
        end else if (capture - fab_period < first_time + (2 * timeout_cycles + 64) * core_period) begin
          make_optional(id);
          count_maybe(C_WINDOW);
        end
        #((timeout_cycles * core_period) / 4.0);
      end
      note($sformatf("sequence jump from 0x%04h: first packet captured at %0.1f ns, flag lost by %0.1f ns",
                     start, first_time, first_time + (2 * timeout_cycles + 64) * core_period));
      next_seq[local_source] = start + 16'd16;
      drain(200);
      if (!book[ids[15]].delivered)
        fail("the source did not adopt its new sequence");
    endtask

    // a cell of the next sequence ends the packet in progress on its plane, which is reported lost
    static task restart_case(input int plane, input int local_source);
      logic [6:0] source;
      int cut;
      int next;
      source = {slice, 5'(local_source)};
      queue_packet(plane, source, next_seq[local_source]++, 6, 32, 1'b0);
      cut = last_record();
      repeat (3)
        void'(queue[plane].pop_back());
      wait_sent();
      core_cycles(20);
      queue_packet(plane, source, next_seq[local_source]++, 2, rnd_between(1, 32), 1'b0);
      next = last_record();
      wait_sent();
      drain(100);
      if (book[cut].delivered || !book[next].delivered)
        fail($sformatf("source %0d: a new sequence on plane %0d did not end the packet in progress", local_source,
                       plane));
    endtask

    // every source stops in mid-packet on every plane, and each plane ends the stalled packets one at a time
    static task stall_every_source();
      logic [31:0] data;
      real stop_time;
      int ids [PLANES][LOCAL_SOURCES];
      for (int l = 0; l < LOCAL_SOURCES; l++)
        for (int p = 0; p < PLANES; p++) begin
          queue_packet(p, {slice, 5'(l)}, next_seq[l]++, 5, 32, 1'b0);
          ids[p][l] = last_record();
          repeat (2)
            void'(queue[p].pop_back());
        end
      wait_sent();
      stop_time = $realtime;
      core_cycles(100);
      cfg_read(REG_STATUS, data);
      if (data[26:16] != SLOTS_IDLE - PLANES * LOCAL_SOURCES * 3)
        fail($sformatf("FREE_SLOTS %0d while every source holds 3 cells on each plane", data[26:16]));

      // the specification bounds a single stalled packet, so the check waits a whole period more
      while ($realtime < stop_time + (3 * timeout_cycles + TIMEOUT_MARGIN) * core_period)
        core_cycles(10);
      cfg_read(REG_STATUS, data);
      if (data[26:16] != SLOTS_IDLE)
        fail($sformatf("FREE_SLOTS %0d after every source timed out, expected %0d", data[26:16], SLOTS_IDLE));
      for (int l = 0; l < LOCAL_SOURCES; l++)
        for (int p = 0; p < PLANES; p++) begin
          count_event(C_LOST);
          doom(ids[p][l]);
          context_state[p][l] = S_DROPPING;
          context_seq[p][l] = book[ids[p][l]].sequence_number;
          context_long[p][l] = 1'b0;
          for (int k = 3; k < 5; k++)
            queue[p].push_back('{bits: build_cell(ids[p][l], k), id: ids[p][l], index: k, gap: 0});
        end
      wait_sent();
    endtask

    // one packet per source that must leave, after which every source is synchronized at next_seq
    static task sync_every_source();
      int ids [LOCAL_SOURCES];
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
        ids[l] = last_record();
      end
      wait_sent();
      drain(100);
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (!book[ids[l]].delivered)
          fail($sformatf("probe of source %0d never left", l));
    endtask

    // every source misses its expected packet, and each later one waits for the release timeout
    static task release_timeout_every_source();
      int ids [LOCAL_SOURCES];
      real released [LOCAL_SOURCES];
      real latency;
      real shortest;
      real longest;
      int left;
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        queue_packet((l + 1) % PLANES, {slice, 5'(l)}, next_seq[l] + 16'd1, 1 + l % 3, rnd_between(1, 32), 1'b0);
        ids[l] = last_record();
        released[l] = 0.0;
        next_seq[l] += 16'd2;
      end
      wait_sent();
      left = LOCAL_SOURCES;
      for (int cycles = 0; left > 0 && cycles < 3 * timeout_cycles; cycles++) begin
        @(posedge core_clk);
        for (int l = 0; l < LOCAL_SOURCES; l++)
          if (released[l] == 0.0 && book[ids[l]].delivered) begin
            released[l] = $realtime;
            left--;
          end
      end
      shortest = 1.0e9;
      longest = 0.0;
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        count_event(C_SKIP);
        latency = (released[l] - core_period - book[ids[l]].last_capture) / core_period;
        if (released[l] == 0.0) begin
          fail($sformatf("source %0d: the packet behind a missing one was not released by the timeout", l));
          continue;
        end
        if (latency < timeout_cycles)
          fail($sformatf("source %0d: released after %0.1f core cycles, before the timeout of %0d", l, latency,
                         timeout_cycles));
        // the kills leave one at a time, so each source may add a few cycles to the bound of a single packet
        if (latency > timeout_cycles + TIMEOUT_MARGIN + 4 * LOCAL_SOURCES)
          fail($sformatf("source %0d: released after %0.1f core cycles, timeout %0d", l, latency, timeout_cycles));
        shortest = latency < shortest ? latency : shortest;
        longest = latency > longest ? latency : longest;
      end
      note($sformatf("release timeouts of every source after %0.1f to %0.1f core cycles", shortest, longest));
    endtask

    // every source restarts its numbering at the complement of its sequence, so every bit of it changes
    static task jump_every_source(input int timeout);
      logic [15:0] start [LOCAL_SOURCES];
      real first_time [LOCAL_SOURCES];
      int ids [LOCAL_SOURCES];
      logic [15:0] distance;
      logic [6:0] source;
      real capture;
      timeout_cycles = timeout;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
      core_cycles(timeout_cycles + 10);
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        start[l] = ~next_seq[l];
        distance = start[l] - next_seq[l];
        if (distance < 16'd32 || distance > 16'hFFE0)
          start[l] ^= 16'h0080;
        // numbering that goes back is not out of order
        have_delivered[{slice, 5'(l)}] = 1'b0;
      end
      for (int k = 0; k < 16; k++) begin
        for (int l = 0; l < LOCAL_SOURCES; l++) begin
          source = {slice, 5'(l)};
          queue_packet(rnd(PLANES), source, start[l] + 16'(k), 1 + rnd(2), rnd_between(1, 32), 1'b0);
          ids[l] = last_record();
        end
        wait_sent();
        for (int l = 0; l < LOCAL_SOURCES; l++) begin
          capture = book[ids[l]].last_capture;
          if (k == 0) begin
            first_time[l] = capture;
            make_optional(ids[l]);
            book[ids[l]].may = 1'b0;
            count_event(C_WINDOW);
          end else if (capture - fab_period < first_time[l] + (2 * timeout_cycles + 64) * core_period) begin
            make_optional(ids[l]);
            count_maybe(C_WINDOW);
          end
        end
        #((timeout_cycles * core_period) / 4.0);
      end
      for (int l = 0; l < LOCAL_SOURCES; l++)
        next_seq[l] = start[l] + 16'd16;
      drain(200);
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (!book[ids[l]].delivered)
          fail($sformatf("source %0d did not adopt its new numbering from 0x%04h", l, start[l]));
    endtask

    // Half of the sources release whole windows, a round of even sequences and then a round of odd ones,
    // while the other half store completions at the full rate of both planes, so the even window macro's
    // queue fills while lookups keep it from draining.
    static task window_fill_case(input int releasing);
      int ids [LOCAL_SOURCES][16];
      int id;
      int saved;
      bit first [LOCAL_SOURCES];
      for (int l = 0; l < LOCAL_SOURCES; l++)
        first[l] = l / (LOCAL_SOURCES / 2) == releasing;

      // stored completions wait for their expected packets far longer than a release timeout of this run
      saved = timeout_cycles;
      timeout_cycles = 8000;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);

      // the releasing half starts at even sequences, so that each round of its releases reads one macro
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (first[l] && next_seq[l][0])
          queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      drain(50);

      // records in sequence order, as the scoreboard expects them
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        for (int d = 0; d < 16; d++)
          ids[l][d] = new_record({slice, 5'(l)}, next_seq[l] + 16'(d), l % PLANES, 1, rnd_between(1, 32));
        next_seq[l] += 16'd16;
      end

      // whole windows behind the releasing half's expected packets
      for (int d = 1; d < 16; d++)
        for (int l = 0; l < LOCAL_SOURCES; l++)
          if (first[l])
            queue[l % PLANES].push_back('{bits: build_cell(ids[l][d], 0), id: ids[l][d], index: 0, gap: 0});
      wait_sent();
      core_cycles(100);

      // their expected packets, then the other half's windows, even sequences first
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (first[l])
          queue[l % PLANES].push_back('{bits: build_cell(ids[l][0], 0), id: ids[l][0], index: 0, gap: 0});
      for (int parity = 0; parity < 2; parity++)
        for (int d = 1; d < 16; d++)
          for (int l = 0; l < LOCAL_SOURCES; l++) begin
            id = ids[l][d];
            if (!first[l] && book[id].sequence_number[0] == 1'(parity))
              queue[l % PLANES].push_back('{bits: build_cell(id, 0), id: id, index: 0, gap: 0});
          end
      wait_sent();
      core_cycles(100);
      for (int l = 0; l < LOCAL_SOURCES; l++)
        if (!first[l])
          queue[l % PLANES].push_back('{bits: build_cell(ids[l][0], 0), id: ids[l][0], index: 0, gap: 0});
      wait_sent();
      drain(200);
      timeout_cycles = saved;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
    endtask

    // the cases above on every source at once, with an odd timeout for the jump, because a tick period of
    // either parity must decide the flag
    static task every_source_cases();
      restart_case(0, 21);
      restart_case(PLANES - 1, 22);
      check_counters("new sequence in mid-packet");
      stall_every_source();
      drain(100);
      check_counters("every source stalled");
      check_idle("after every source stalled");
      sync_every_source();
      release_timeout_every_source();
      drain(100);
      check_counters("release timeout on every source");
      window_fill_case(0);
      window_fill_case(1);
      check_counters("every window filled");
      jump_every_source(timeout_cycles + 1);
      check_counters("every source jumped");
    endtask

    static task test_stall();
      power_up(1'b1, 500);
      generator_sources = 20;
      generator_max_cells = 8;

      // a source stops in mid-packet on every plane, alone and then with the others going on
      stall_one_source(28, 1'b1);
      drain(100);
      check_counters("stalled source alone");
      for (int p = 0; p < PLANES; p++)
        gap_pct[p] = 60;
      generator_start = 1'b1;
      core_cycles(300);
      stall_one_source(29, 1'b0);
      drain(100);
      check_counters("stalled source in traffic");
      check_idle("after the stalled sources");

      // release timeout with nothing else queued, then late and out-of-window packets
      release_timeout_case(27);
      drain(100);
      check_counters("release timeout");

      // the timeout kills a packet still in progress
      kill_case(26);
      drain(100);
      check_counters("kill");
      check_idle("after the kill");
      band_case(23);
      check_counters("pause inside the timeout band");

      // sources that lose their flag
      window_drain_case(25);
      jump_case(24);
      generator_start = 1'b1;
      #(1000.0);
      drain(200);
      check_counters("sequence jump");
      every_source_cases();
      check_idle("stall at rest");
    endtask

    static task test_full();
      int long_cells;
      real gbps;
      real fraction;
      logic [31:0] data;
      power_up(1'b1, TIMEOUT_RESET);

      // egress blocked until the buffer refuses new packets
      generator_optional = 1'b1;
      generator_min_cells = 4;
      generator_max_cells = 32;
      generator_backlog = 100000;
      generator_window = 15;
      exact = 1'b0;
      credit_check = 1'b0;
      ready_mode = READY_LOW;
      generator_start = 1'b1;
      #(700.0);
      cfg_read(REG_STATUS, data);
      note($sformatf("FREE_SLOTS %0d with the egress blocked after %0d cells", data[26:16], cells_sent));
      if (data[26:16] > 256 + 2 * PLANES)
        fail($sformatf("FREE_SLOTS %0d above RESERVE with the egress blocked", data[26:16]));

      // full, with the egress reading while the planes keep writing
      ready_mode = READY_HIGH;
      #(1500.0);
      drain(300);
      check_counters("buffer full");
      check_idle("buffer full at rest");
      forget_optional();
      clear_counters();

      // six sources take turns on one plane with long packets, within the slots above RESERVE
      long_cells = (SLOTS_IDLE - 256 - 64) / 6 < 200 ? (SLOTS_IDLE - 256 - 64) / 6 : 200;
      bench_defaults();
      generator_plane_mask = 1;
      generator_sources = 6;
      generator_min_cells = long_cells;
      generator_max_cells = long_cells;
      generator_interleave = 6;
      generator_start_pct = 100;
      generator_backlog = 1000;
      generator_budget[0] = 6 * long_cells;
      generator_start = 1'b1;
      wait_budget();
      drain(300);
      check_counters("one plane, six long packets");
      check_idle("after the long packets");

      // sustained overload on every plane with 47-cell packets
      bench_defaults();
      generator_optional = 1'b1;
      generator_min_cells = 47;
      generator_max_cells = 47;
      generator_interleave = 2;
      generator_backlog = 100000;
      generator_window = 15;
      exact = 1'b0;
      generator_start = 1'b1;
      #(2000.0);
      measure_egress_time(4000.0, gbps, fraction);
      $display("FIGURE overload_egress_gbps %0.1f", gbps);
      if (fraction < 0.9)
        fail($sformatf("delivered packets took %0.1f%% of the egress cycles under overload, at least 90%% expected",
                       100.0 * fraction));
      drain(300);
      credit_check = 1'b1;
      check_counters("overload");
      check_idle("overload at rest");
    endtask

    static task test_regs();
      logic [31:0] data;
      logic [31:0] value;
      logic [15:0] unmapped [8];
      longint beats_before;
      longint beats_after;
      power_up(1'b1, TIMEOUT_RESET);

      // reset values, and the low address bits ignored
      expect_register(REG_ID + 16'd1, ID_VALUE, "ID at offset 1");
      expect_register(REG_ID + 16'd3, ID_VALUE, "ID at offset 3");
      expect_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT reset value");
      expect_register(REG_RESERVE, RESERVE_RESET, "RESERVE reset value");

      // read-write fields
      cfg_write_register(REG_CONTROL + 16'd2, 32'hFFFF_FFFC | 32'(slice));
      expect_register(REG_CONTROL, {30'd0, slice}, "CONTROL keeps only SLICE");
      for (int k = 0; k < 4; k++) begin
        value = next_random();
        cfg_write_register(REG_TIMEOUT, value);
        expect_register(REG_TIMEOUT, {8'd0, value[23:0]}, "TIMEOUT keeps [23:0]");
        value = next_random();
        cfg_write_register(REG_RESERVE, value);
        expect_register(REG_RESERVE, {21'd0, value[10:0]}, "RESERVE keeps [10:0]");
      end
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
      cfg_write_register(REG_RESERVE, RESERVE_RESET);

      // read-only and unmapped addresses
      cfg_write_register(REG_ID, next_random());
      cfg_write_register(REG_STATUS, next_random());
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0050, 16'h0054, 16'h00FC, 16'h4000, 16'hFFFC};
      foreach (unmapped[k]) begin
        cfg_write_register(unmapped[k], next_random());
        expect_register(unmapped[k], 32'd0, "unmapped address");
      end
      expect_register(REG_CONTROL, {30'd0, slice}, "CONTROL after unmapped writes");
      expect_register(REG_TIMEOUT, timeout_cycles, "TIMEOUT after unmapped writes");
      expect_register(REG_RESERVE, RESERVE_RESET, "RESERVE after unmapped writes");
      expect_register(REG_STATUS, STATUS_IDLE, "STATUS after writes");

      // every counter counts, then clears on a write
      clear_counters();
      for (int c = 0; c < C_COUNT; c++)
        expect_register(counter_address(c), 32'd0, $sformatf("%s after a clear", counter_name(c)));
      generator_sources = 31;
      generator_start = 1'b1;
      for (int kind = 0; kind < 6; kind++) begin
        #(200.0);
        send_error_packet(kind, rnd(PLANES), 31);
      end
      #(800.0);
      drain(200);
      // a packet in progress that a CRC error marks may wait for the context timeout to be discarded
      core_cycles(2 * timeout_cycles + TIMEOUT_MARGIN);
      check_counters("counters");
      for (int c = 0; c < C_COUNT; c++) begin
        cfg_write_register(counter_address(c), 32'hFFFF_FFFF);
        expect_register(counter_address(c), 32'd0, $sformatf("%s after a clear", counter_name(c)));
      end
      reset_expectations();

      // a clear in traffic keeps exactly the events from its core cycle on
      generator_start = 1'b1;
      #(600.0);
      beats_before = beats;
      cfg_write_register(REG_CELL_OUT, 32'd0);
      beats_after = beats;
      drain(200);
      cfg_read(REG_CELL_OUT, data);
      if (data > beats - beats_before || data < beats - beats_after)
        fail($sformatf("CELL_OUT %0d after a clear in traffic, expected %0d to %0d", data, beats - beats_after,
                       beats - beats_before));
      clear_counters();

      back_to_back();
      check_idle("registers at rest");
    endtask

    // back-to-back requests with cfg_req held high from one access to the next
    static task back_to_back();
      logic [15:0] addresses [6];
      logic [31:0] expected [6];
      logic [31:0] written;
      int index;
      int cycles;
      written = 32'(rnd_between(100, 60000));
      addresses = '{REG_TIMEOUT, REG_TIMEOUT, REG_ID, REG_CONTROL, REG_STATUS, REG_PKT_OUT};
      expected = '{32'd0, written, ID_VALUE, {30'd0, slice}, STATUS_IDLE, 32'd0};
      while (cfg_busy)
        @(posedge mgmt_clk);
      cfg_busy = 1'b1;
      @(posedge mgmt_clk);
      index = 0;
      cycles = 0;
      cfg_req <= 1'b1;
      cfg_write <= 1'b1;
      cfg_addr <= addresses[0];
      cfg_wdata <= written;
      while (index < 6 && cycles < 400) begin
        @(posedge mgmt_clk);
        cycles++;
        if (cfg_ack === 1'b1) begin
          if (cfg_rdata !== expected[index])
            fail($sformatf("back-to-back access to 0x%04h gives 0x%08h, expected 0x%08h", addresses[index],
                           cfg_rdata, expected[index]));
          index++;
          if (index < 6) begin
            cfg_write <= 1'b0;
            cfg_addr <= addresses[index];
            cfg_wdata <= next_random();
          end
        end
      end
      if (index < 6)
        fail("back-to-back requests were not all acknowledged");
      cfg_req <= 1'b0;
      cfg_busy = 1'b0;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
    endtask

    // the cell macro write is not visible at the ports, so the latency is taken from the fab_clk edge that
    // samples the last cell on pl_cell to the first core_clk edge that samples eg_valid high, and it includes
    // the crossing and the ingress pipeline on top of the release latency
    static task test_latency();
      real worst;
      real latency;
      int id;
      int l;
      power_up(1'b1, TIMEOUT_RESET);
      worst = 0.0;
      for (int k = 0; k < 16; k++) begin
        l = rnd(LOCAL_SOURCES);
        core_cycles(rnd_between(50, 80));
        queue_packet(k % PLANES, {slice, 5'(l)}, next_seq[l]++, k < 8 ? 1 : rnd_between(2, 6), rnd_between(1, 32),
                     1'b0);
        id = last_record();
        watch_first_valid = 1'b1;
        wait_sent();
        while (!book[id].delivered && $realtime < book[id].last_capture + 400.0)
          @(posedge core_clk);
        if (!book[id].delivered) begin
          fail("a packet alone in the slice did not leave");
          continue;
        end
        latency = (first_valid_time - book[id].last_capture) / core_period;
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE port_latency_cycles %0.1f", worst);
      drain(50);
      check_counters("latency");
    endtask

    static task test_ready();
      ready_mode = READY_BURSTY;
      play_model_case("inorder");
      play_model_case("reorder");
      power_up(1'b1, TIMEOUT_RESET);
      generator_max_cells = 20;
      generator_backlog = 900;
      input_midcycle = 1'b1;
      ready_mode = READY_LOW;
      generator_start = 1'b1;
      core_cycles(1500);
      ready_mode = READY_RANDOM;
      ready_pct = 50;
      core_cycles(3000);
      ready_mode = READY_BURSTY;
      core_cycles(5000);
      ready_pct = 10;
      ready_mode = READY_RANDOM;
      core_cycles(3000);
      ready_mode = READY_HIGH;
      drain(300);
      input_midcycle = 1'b0;
      check_counters("ready");
      check_idle("ready at rest");
    endtask

    static task test_random();
      int worst_packet;
      int worst_gap;
      int kind;
      int plane;
      power_up(1'b1, TIMEOUT_RESET);
      generator_sources = rnd_between(4, 24);
      generator_min_cells = rnd_between(1, 4);
      generator_max_cells = rnd_between(generator_min_cells, 40);
      generator_long_pct = rnd(20);
      generator_long_cells = rnd_between(generator_max_cells, 128);
      generator_interleave = rnd_between(1, 4);
      generator_start_pct = rnd_between(10, 100);
      generator_window = rnd_between(4, 12);
      generator_backlog = rnd_between(100, 800);
      for (int p = 0; p < PLANES; p++)
        gap_pct[p] = rnd(70);
      ready_mode = rnd_between(READY_HIGH, READY_BURSTY);
      if (ready_mode == READY_LOW)
        ready_mode = READY_RANDOM;
      ready_pct = rnd_between(30, 100);
      input_midcycle = rnd(2);

      // the timeout must stay longer than the slowest packet takes to arrive. An error packet goes out
      // ahead of the generator's cells on its plane, so one of 257 cells adds to that time, and the
      // release timeout would pass a packet held back behind it while a later one of its source
      // completes on the other plane
      worst_gap = 0;
      for (int p = 0; p < PLANES; p++)
        if (gap_pct[p] > worst_gap)
          worst_gap = gap_pct[p];
      worst_packet = ((generator_long_pct > 0 ? generator_long_cells : generator_max_cells) * generator_interleave
                      + MAX_CELLS + 1) * 100 / (100 - worst_gap);
      timeout_cycles = 3 * worst_packet + 1000;
      cfg_write_register(REG_TIMEOUT, timeout_cycles);
      note($sformatf("random: sources %0d, cells %0d to %0d, %0d%% up to %0d, interleave %0d, window %0d, backlog %0d, ready mode %0d at %0d%%, timeout %0d, inputs inside the cycle %0d",
                     generator_sources, generator_min_cells, generator_max_cells, generator_long_pct,
                     generator_long_cells, generator_interleave, generator_window, generator_backlog, ready_mode,
                     ready_pct, timeout_cycles, input_midcycle));
      generator_start = 1'b1;
      for (int k = 0; k < 12; k++) begin
        #(300.0 + rnd(500));
        // one error packet at most waits on a plane, so that the timeout above covers the hold-back
        if (rnd(3) == 0) begin
          kind = rnd(6);
          plane = rnd(PLANES);
          while (queue[plane].size() > 0)
            @(posedge fab_clk);
          wait_slots();
          send_error_packet(kind, plane, generator_sources + rnd(LOCAL_SOURCES - generator_sources));
        end
        if (rnd(4) == 0)
          expect_register(REG_ID, ID_VALUE, "ID in traffic");
      end
      ready_mode = READY_HIGH;
      drain(300);
      core_cycles(2 * timeout_cycles + TIMEOUT_MARGIN);
      input_midcycle = 1'b0;
      check_counters("random");
      check_idle("random at rest");
    endtask

    static function void finish_run();
      $display("%s: %0d beats, worst credit return %0d fab cycles, %0d where the windows saturate", test_name,
               beats_total, credit_worst, credit_worst_saturated);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        foreach (error_kinds[kind])
          $display("%6d x %s", error_kinds[kind], kind);
        $display("BENCH FAIL %s with %0d errors", test_name, errors);
        $error("testbench errors");
      end
      $finish;
    endfunction

  endclass

  // clocks start at random phases
  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    // a negative margin breaks the window limit, for the check's own test
    if ($value$plusargs("burst_margin=%d", burst_margin))
      ;
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    void'(next_random());
    fork
      begin
        #(core_period * rnd(1000) / 1000.0);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(fab_period * rnd(1000) / 1000.0);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
      begin
        #(mgmt_period * rnd(1000) / 1000.0);
        forever #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
      end
    join_none
  end

  // every output is driven on the rising edge of its own clock
  always @(eg_valid or eg_first or eg_last or eg_desc or eg_data)
    if (checks_on && $realtime != core_edge_time)
      fail("an egress output changed between core_clk edges");

  always @(pl_credit)
    if (checks_on && $realtime != fab_edge_time)
      fail("pl_credit changed between fab_clk edges");

  always @(cfg_ack or cfg_rdata)
    if (checks_on && $realtime != mgmt_edge_time)
      fail("cfg_ack or cfg_rdata changed between mgmt_clk edges");

  always @(posedge fab_clk) begin
    cell_t item;
    bit send;
    real delay;
    fab_edge_time = $realtime;
    fab_low_fab = fab_rst_n || $realtime == fab_assert_time ? 0 : fab_low_fab + 1;
    core_low_fab = core_rst_n || $realtime == core_assert_time ? 0 : core_low_fab + 1;
    fab_valid_next = '0;
    fab_cell_next = pl_cell;
    for (int p = 0; p < PLANES; p++) begin
      since_send[p]++;
      if (!fab_rst_n) begin
        // the link layer's sender is reset with the plane port
        credits[p] = 0;
        grants_left[p] = FIFO_DEPTH;
        grant_run[p] = 0;
        await_grant[p] = 1'b1;
        grant_backlog[p] = 1'b1;
        send_time[p].delete();
        send_limit[p].delete();
        if (checks_on && fab_low_fab >= 4 && pl_credit[p] !== 1'b0)
          fail($sformatf("pl_credit[%0d] high during fab reset", p));
        continue;
      end

      // credit return
      if (checks_on && $isunknown(pl_credit[p]))
        fail($sformatf("pl_credit[%0d] unknown", p));
      if (checks_on && core_low_fab >= 4 && pl_credit[p] === 1'b1)
        fail($sformatf("pl_credit[%0d] high during core reset", p));
      if (pl_credit[p] !== 1'b1 && grants_left[p] == 0)
        grant_backlog[p] = 1'b0;
      if (pl_credit[p] === 1'b1) begin
        credits[p]++;
        if (await_grant[p]) begin
          await_grant[p] = 1'b0;
          if (checks_on && fab_release_time > 0.0
              && $realtime > fab_release_time + 52.0 * core_period + 12.0 * fab_period)
            fail($sformatf("plane %0d grant started %0.1f ns after fab_rst_n release", p,
                           $realtime - fab_release_time));
        end
        if (grants_left[p] > 0) begin
          grants_left[p]--;
          grant_run[p]++;
        end else if (send_time[p].size() > 0) begin
          delay = ($realtime - send_time[p][0]) / fab_period;
          if (send_limit[p][0] != 0 && credit_check) begin
            if (send_limit[p][0] == CREDIT_LIMIT && int'(delay + 0.01) > credit_worst)
              credit_worst = int'(delay + 0.01);
            if (send_limit[p][0] != CREDIT_LIMIT && int'(delay + 0.01) > credit_worst_saturated)
              credit_worst_saturated = int'(delay + 0.01);
            if (int'(delay + 0.01) > credit_phase_worst)
              credit_phase_worst = int'(delay + 0.01);
            if (delay > send_limit[p][0] + 0.01)
              fail($sformatf("plane %0d credit returned %0.0f fab cycles after its cell, limit %0d", p, delay,
                             send_limit[p][0]));
          end
          void'(send_time[p].pop_front());
          void'(send_limit[p].pop_front());
        end else if (checks_on) begin
          fail($sformatf("plane %0d credit with no cell outstanding", p));
        end
        if (checks_on && credits[p] > FIFO_DEPTH)
          fail($sformatf("plane %0d sender holds %0d credits", p, credits[p]));
      end else if (grant_run[p] > 0 && grants_left[p] > 0) begin
        if (checks_on)
          fail($sformatf("plane %0d initial grant broke after %0d credits", p, grant_run[p]));
        grants_left[p] = 0;
      end

      // next cell, directed ones first
      send = 1'b0;
      if (credits[p] > 0 && urgent[p].size() > 0) begin
        item = urgent[p].pop_front();
        send = 1'b1;
      end else if (credits[p] > 0 && rnd(100) >= gap_pct[p]) begin
        if (queue[p].size() > 0) begin
          if (since_send[p] >= queue[p][0].gap) begin
            item = queue[p].pop_front();
            send = 1'b1;
          end
        end else if (!hold[p] && since_send[p] >= generator_spacing) begin
          send = bench::generate_cell(p, item);
        end
      end
      if (send) begin
        credits[p]--;
        fab_valid_next[p] = 1'b1;
        fab_cell_next[CELL_BITS*p +: CELL_BITS] = item.bits;
        bench::note_sent(p, item, $realtime + fab_period);
      end else begin
        // random bits while idle, because the slice must ignore pl_cell without pl_valid
        fab_cell_next[CELL_BITS*p +: CELL_BITS] = CELL_BITS'({next_random(), next_random(), next_random(),
                                                              next_random(), next_random(), next_random(),
                                                              next_random(), next_random(), next_random(),
                                                              next_random()});
      end
    end

    // a new drive time only after an idle cycle, so that every cell stays on the port for a whole cycle
    if (pl_valid == '0)
      fab_drive_delay = input_midcycle ? fab_period * (0.2 + 0.6 * rnd(100) / 100.0) : 0.002;
  end

  // The first step lets the sender's process at the same edge choose the cell. A sender reset drops it.
  always @(posedge fab_clk) begin
    #0.001;
    #(fab_drive_delay - 0.001);
    pl_valid = fab_rst_n ? fab_valid_next : '0;
    pl_cell = fab_cell_next;
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_low_core = core_rst_n || $realtime == core_assert_time ? 0 : core_low_core + 1;
    if (checks_on) begin
      if ($isunknown(eg_valid) || (eg_valid === 1'b1 && $isunknown({eg_first, eg_last})))
        fail("egress control unknown");
      if (eg_valid !== 1'b1 && (eg_first !== 1'b0 || eg_last !== 1'b0))
        fail("eg_first or eg_last high with eg_valid low");
      if (core_low_core >= 4 && eg_valid !== 1'b0)
        fail("eg_valid high during core reset");
      if (previous_valid && !previous_ready && core_rst_n && core_low_core == 0) begin
        if (eg_valid !== 1'b1)
          fail("eg_valid fell before its beat transferred");
        else if (eg_data !== previous_data || eg_desc !== previous_desc || eg_first !== previous_first
                 || eg_last !== previous_last)
          fail("egress beat changed while eg_ready was low");
      end
      if (watch_first_valid && eg_valid === 1'b1) begin
        watch_first_valid = 1'b0;
        first_valid_time = $realtime;
      end
      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        bench::take_beat();
    end
    if (core_low_core == 4)
      bench::core_reset_effect();
    previous_valid = eg_valid === 1'b1;
    previous_ready = eg_ready === 1'b1;
    previous_data = eg_data;
    previous_desc = eg_desc;
    previous_first = eg_first;
    previous_last = eg_last;

    // ready for the next cycle
    case (ready_mode)
      READY_HIGH: ready_level = 1'b1;
      READY_LOW: ready_level = 1'b0;
      READY_RANDOM: ready_level = rnd(100) < ready_pct;
      default: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? rnd_between(1, 40) : (rnd(8) == 0 ? rnd_between(100, 600) : rnd_between(1, 12));
        end
        ready_run--;
      end
    endcase
    ready_drive_delay = input_midcycle ? core_period * (0.2 + 0.6 * rnd(100) / 100.0) : 0.002;
  end

  logic held_valid;
  logic [47:0] held_desc;
  logic held_first;

  // eg_ready reaches registers only, so a change inside the cycle must not move an output
  always @(posedge core_clk) begin
    #0.001;
    #(ready_drive_delay - 0.001);
    held_valid = eg_valid;
    held_desc = eg_desc;
    held_first = eg_first;
    eg_ready = ready_level;
    #0.001;
    if (checks_on && (eg_valid !== held_valid || eg_desc !== held_desc || eg_first !== held_first))
      fail("egress outputs follow eg_ready inside the cycle");
  end

  always @(posedge mgmt_clk) begin
    if (input_midcycle)
      #(mgmt_period * (0.2 + 0.6 * rnd(100) / 100.0));
    else
      #0.002;
    cfg_req_pin = cfg_req;
    cfg_write_pin = cfg_write;
    cfg_addr_pin = cfg_addr;
    cfg_wdata_pin = cfg_wdata;
  end

  always @(posedge mgmt_clk) begin
    mgmt_edge_time = $realtime;
    mgmt_low_mgmt = mgmt_rst_n || $realtime == mgmt_assert_time ? 0 : mgmt_low_mgmt + 1;
    core_low_mgmt = core_rst_n || $realtime == core_assert_time ? 0 : core_low_mgmt + 1;
    mgmt_high_mgmt = !mgmt_rst_n ? 0 : (mgmt_high_mgmt < 1000 ? mgmt_high_mgmt + 1 : mgmt_high_mgmt);
    core_high_mgmt = !core_rst_n ? 0 : (core_high_mgmt < 1000 ? core_high_mgmt + 1 : core_high_mgmt);
    if (checks_on) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata 0x%08h without cfg_ack", cfg_rdata));
      if (cfg_ack === 1'b1) begin
        // the master drops its request with the mgmt reset, while an acknowledge may still be on its way
        if (!cfg_req_pin && mgmt_low_mgmt == 0)
          fail("cfg_ack without a request");
        if (ack_previous)
          fail("cfg_ack high for two cycles");
        if (cfg_write_pin && cfg_rdata !== 32'd0)
          fail("cfg_rdata not zero on a write acknowledge");
        if (mgmt_low_mgmt >= 4)
          fail("cfg_ack during mgmt reset");
        if (core_low_mgmt >= 4)
          fail("cfg_ack during core reset");
      end
    end
    ack_previous = cfg_ack === 1'b1;
    // the acknowledge time limit applies once both sides are out of reset and ready
    if (cfg_req && cfg_counting) begin
      if (mgmt_high_mgmt >= 4 && core_high_mgmt >= 16)
        cfg_wait++;
      else
        cfg_wait = 0;
    end
  end

  // run and watchdog
  initial begin
    #0.001;
    case (test_name)
      "workload": bench::test_workload();
      "burst": bench::test_burst();
      "small": bench::test_small();
      "resets": bench::test_resets();
      "reset_min": bench::test_reset_min();
      "errors": bench::test_errors();
      "stall": bench::test_stall();
      "full": bench::test_full();
      "regs": bench::test_regs();
      "latency": bench::test_latency();
      "ready": bench::test_ready();
      "random": bench::test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

  // each run ends well inside a few times its normal length of simulated time
  initial begin
    #1.0;
    case (test_name)
      "burst", "latency": deadline_ns = 20000.0;
      "workload", "small": deadline_ns = 30000.0;
      "regs", "errors", "stall", "ready": deadline_ns = 50000.0;
      "full", "random": deadline_ns = 60000.0;
      default: deadline_ns = 100000.0;
    endcase
    if ($value$plusargs("deadline_ns=%f", deadline_ns))
      ;
    while ($realtime < deadline_ns)
      #1000.0;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    bench::finish_run();
  end

endmodule
