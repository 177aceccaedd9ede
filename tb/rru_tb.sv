`timescale 1ns/1ps

module rru_tb;

  import rru_tb_pkg::*;

  localparam int PLANES = rru_pkg::PLANES;
  localparam int BANKS = PLANES + 2;
  // Arrays of per-plane queues are sized to a power of two, because the simulator loses the pushes and
  // pops on a queue picked by a variable index from an array of any other size (three planes).
  localparam int PLANE_QUEUES = 1 << $clog2(PLANES);
  localparam int SOURCES = 128;
  localparam int SLOTS_IDLE = 256 * BANKS - 32 * PLANES;
  localparam logic [31:0] ID_VALUE = {16'h5252, 8'(BANKS), 8'(PLANES)};
  localparam logic [31:0] STATUS_IDLE = {5'd0, 11'(SLOTS_IDLE), 15'd0, 1'b1};
  localparam int CFG_ACK_LIMIT = 12;
  localparam int CREDIT_LIMIT = 10;
  // one-cell packets beyond the window limit, from the interface's regimes of credit return
  localparam int SATURATED_CREDIT_LIMIT = 47;
  // +credit_margin takes fab cycles off that bound for the saturating bursts, as the margin that the
  // design must keep at the slower grade
  localparam int CREDIT_MARGIN_MAX = SATURATED_CREDIT_LIMIT - CREDIT_LIMIT - 1;
  localparam real SATURATED_CELLS_PER_CYCLE = 0.5;
  // two-cell packets beyond the egress rate fall in neither regime, so their credits are measured only
  localparam int CREDIT_UNBOUNDED = -1;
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
  localparam int BURST_PACKET_CELLS = 1;
  localparam int TIMEOUT_MARGIN = 64;
  // the runs above the window limit that +beyond appends to the small run: margin, cells per packet, seed
  localparam int BEYOND_PHASES = 6;
  localparam int BEYOND_MARGIN [BEYOND_PHASES] = '{-2, -2, -2, -1, -1, -4};
  localparam int BEYOND_PACKET_CELLS [BEYOND_PHASES] = '{1, 1, 1, 1, 1, 2};
  localparam int BEYOND_SEED [BEYOND_PHASES] = '{1, 2, 3, 1, 26, 1};
  localparam real BEYOND_PHASE_DEADLINE_NS = 20000.0;
  // seeds of the ready run that +phases appends to it, each replayed after a restart
  localparam int READY_PHASES = 5;
  localparam int READY_SEED [READY_PHASES] = '{2, 4, 5, 8, 10};
  localparam real READY_PHASE_DEADLINE_NS = 20000.0;
  // the stall run's lag phases: the overtaking sender with no wait on plane 0 and E 9 to 12 fab cycles later
  // on plane 1, each at a seed and core period at which release 2.2 drops E + 16 as out of window
  localparam int LAG_PHASES = 4;
  localparam int LAG_SEED [LAG_PHASES] = '{14, 33, 1, 4};
  localparam int LAG_PERIOD_PS [LAG_PHASES] = '{645, 645, 678, 678};
  localparam int LAG_WAIT = 0;
  localparam int LAG_LATER = 9;
  // and its phase of a packet lost at ingress by a bad CRC on its last cell, with the sender going on to
  // E + 40 on the other plane. The reports beyond the window must be dropped within 100 fab cycles of their
  // cell, which covers their own path, the drain of another full report path and a register read, and is
  // far short of the shortened release timeout.
  localparam int LOST_LAST_SEED = 1;
  localparam int LOST_LAST_AHEAD = 40;
  localparam int LOST_LAST_TIMEOUT = 2048;
  localparam int LOST_LAST_JUDGED_LIMIT = 100;
  localparam real LAG_PHASE_DEADLINE_NS = 20000.0;
  // and its phases of a report beyond the window whose cell is older than its source's expected packet E:
  // one round per count of other sources' packets sent back to back ahead of E and per plane of E, each
  // with a source of its own, at seeds and core periods at which release 2.3 drops E + 17 or E + 18 in
  // three to five rounds. E + 16 is beyond the limit at the ports and may be dropped, and its gap then
  // waits for the shortened release timeout.
  localparam int EARLY_REPORT_PHASES = 4;
  localparam int EARLY_REPORT_SEED [EARLY_REPORT_PHASES] = '{5, 10, 7, 12};
  localparam int EARLY_REPORT_PERIOD_PS [EARLY_REPORT_PHASES] = '{645, 645, 678, 678};
  localparam int EARLY_REPORT_LEAD_MIN = 6;
  localparam int EARLY_REPORT_LEAD_MAX = 14;
  localparam int EARLY_REPORT_ROUNDS = (EARLY_REPORT_LEAD_MAX - EARLY_REPORT_LEAD_MIN + 1) * PLANES;
  localparam int EARLY_REPORT_TIMEOUT = 1024;
  // the stall run's phase of a sender that overtakes on plane 0: the wait of plane 0 in the burst and the
  // fab cycles after it at which E goes on plane 1, for each of its runs, and the seed, at which release
  // 2.1 loses a packet at both core periods, and a second seed, at which a window macro whose flop queue is
  // never held for its stores drops a packet of plane 0's run as out of window
  localparam int OVERTAKE_RUNS = 16;
  localparam int OVERTAKE_WAIT [OVERTAKE_RUNS] = '{4, 4, 4, 4, 5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7};
  localparam int OVERTAKE_LATER [OVERTAKE_RUNS] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3};
  localparam int OVERTAKE_PHASES = 2;
  localparam int OVERTAKE_SEED [OVERTAKE_PHASES] = '{6, 21};
  // and its phase that keeps the release queue without room while eg_ready is high: packet length of the
  // traffic around, the senders of one-cell packets in order and their rounds
  localparam int RELEASE_GAP_CELLS = 6;
  localparam int RELEASE_GAP_SENDERS = 4;
  localparam int RELEASE_GAP_ROUNDS = 6;
  localparam int RELEASE_GAP_SEED = 1;
  // and its phase of crowded heads on both planes: crowded windows reported at plane 0's head and at plane
  // 1's, and rounds of one-cell packets of the other sources behind plane 1's
  localparam int CROWDED_PLANE0 = 22;
  localparam int CROWDED_PLANE1 = 3;
  localparam int CROWDED_ROUNDS = 6;
  localparam int CROWDED_SEED = 1;
  // and its phases of packets cut after a few cells and discarded at ingress at the full rate of every
  // plane but 0, beside the release gap phase's senders in order on plane 0: cells before the cut, how
  // long the discards go on and their lead before the senders start, and the longest stop of plane 0 in
  // fab cycles that they may cause. From 8 cells on the release gap lapses for a cycle between hand-offs,
  // so crowded reports may go through and the in-order packets may be dropped, as the Overload section
  // allows.
  localparam int DISCARD_PHASES = 3;
  localparam int DISCARD_CELLS [DISCARD_PHASES] = '{3, 7, 8};
  localparam int DISCARD_LAPSE_CELLS = 8;
  localparam int DISCARD_SEED = 1;
  localparam real DISCARD_NS = 2000.0;
  localparam real DISCARD_LEAD_NS = 600.0;
  localparam int DISCARD_STOP_LIMIT = 64;
  localparam real DISCARD_PHASE_DEADLINE_NS = 20000.0;
  // a released packet behind discarded ones: the cells of the release whose beats wait for eg_ready, the
  // discarded packets of K cells behind it and the read pipeline's cycles from eg_ready to the next beat
  localparam int BEHIND_RELEASE_CELLS = 20;
  localparam int BEHIND_DISCARDS = 4;
  localparam int BEHIND_DISCARD_CELLS = 40;
  localparam int BEHIND_PIPELINE = 24;
  localparam int BEHIND_SEED = 1;
  // and the expected packet held on plane 0 behind a discarded packet's report that waits for room: the
  // discarded packets sent ahead of it, and its source's packets beyond the window on plane 1, which
  // +lag_beyond=N sets to N
  localparam int LAG_DISCARDS = 12;
  localparam int LAG_BEYOND = 13;
  // and, at three planes or more, that lag in rounds after one power-up, so that over the phase plane 1's
  // hold takes more reports than its 8 x PLANES entries and than the next power of two
  localparam int LAG_ROUNDS = 8 * PLANES / LAG_BEYOND + 2;
  // and its last round of far packets, with eg_ready rising this many fab cycles after the first, once all
  // are found stale and well before their stamps could pass for fresh ones again
  localparam int LAG_STALE_CYCLES = 600;
  // and its phases of an old report in plane 1's hold after a long stall: fab cycles after the old report's
  // stamp at which plane 0 takes one report and then the rest, the reports that follow, the release timeout
  // of the phase whose old report comes from a kill on an idle plane, and the core cycles that the planes
  // then carry other sources' traffic and have to deliver it in
  localparam int OLD_NEAR_CYCLES = 100;
  localparam int OLD_FAR_CYCLES = 540;
  localparam int OLD_FAR_REPORTS = 16;
  localparam int OLD_KILL_TIMEOUT = 600;
  localparam int OLD_TRAFFIC_CYCLES = 2000;
  localparam int OLD_DELIVERY_CYCLES = 3000;
  localparam int OLD_STOP_LIMIT = 200;
  localparam int OLD_SEED = 1;
  localparam int STALL_PHASES = 12;
  localparam real STALL_PHASE_DEADLINE_NS = 20000.0;
  // tie phases, which +phases runs in builds of three planes or more: one source's consecutive one-cell
  // packets on several planes in the same fab cycle, for a burst of fab cycles, then a pause, in rounds
  localparam int TIE_SEEDS = 4;
  localparam int TIE_SEED [TIE_SEEDS] = '{1, 2, 3, 4};
  localparam int TIE_ROUNDS = 12;
  localparam int TIE_BURST = 8;
  localparam int TIE_PAUSE_MIN = 20;
  localparam int TIE_PAUSE_MAX = 60;
  localparam real TIE_PHASE_DEADLINE_NS = 10000.0;
  // the stall run's phase of one source alternating between planes 0 and 1 within the window limit: fab
  // cycles of its traffic, in which both planes send in two cycles of every three, and its seed
  localparam int TIE_RATE_CYCLES = 240;
  localparam int TIE_RATE_SEED = 1;
  // and its phase of that source's pairs with E on either plane of the pair, drawn for each pair, at a seed
  // at which release 2.3 returns credits late at both core periods, and its phase of one-cell packets in
  // order on two planes at uneven rates, at a seed and core period at which it does
  localparam int TIE_PAIRS_CYCLES = 4500;
  localparam int TIE_PAIRS_SEED = 1;
  localparam int UNEVEN_CYCLES = 3000;
  localparam int UNEVEN_SEED = 11;
  localparam int UNEVEN_PERIOD_PS = 678;
  // and its phase of long packets interleaved on one plane, at a seed and core period at which a plane that
  // refills its offer only in the cycle after a take returns credits late
  localparam int LONG_INTERLEAVE_SEED = 12;
  localparam int LONG_INTERLEAVE_PERIOD_PS = 678;
  // long packets on every plane at the rate of its credits, which +long_seed runs in any build. A packet
  // starts only while the cells that may be in the buffer stay below this limit, which keeps FREE_SLOTS
  // above RESERVE.
  localparam int LONG_CYCLES = 6000;
  localparam int LONG_INTERLEAVE = 8;
  localparam int LONG_MIN_CELLS = 3;
  localparam int LONG_MAX_CELLS = 64;
  localparam int LONG_AHEAD_MIN = 3;
  localparam int LONG_AHEAD_MAX = 14;
  localparam int LONG_BUFFER_LIMIT = SLOTS_IDLE - 256 - 2 * PLANES - LONG_MAX_CELLS;
  // the pairs phase in rounds of TIE_PAIRS_CYCLES, each followed by a quiet point of up to that many fab
  // cycles once its packets have left
  localparam int PAIRS_ROUNDS = 3;
  localparam int PAIRS_QUIET_MAX = 200;
  // six long packets interleaved cell by cell on one plane, in rounds, with short packets of other sources on
  // another plane in every second round from about when the long ones complete. The long packets leave 352
  // slots free, which is 176 cells each at four planes.
  localparam int INTERLEAVE_ROUNDS = 4;
  localparam int INTERLEAVE_SOURCES = 6;
  localparam int INTERLEAVE_CELLS = (SLOTS_IDLE - 352) / INTERLEAVE_SOURCES;
  localparam int INTERLEAVE_OTHER_PACKETS = 60;
  localparam int INTERLEAVE_QUIET_MAX = 200;
  // and its phase of an expected packet still held when its window reaches it: the fab cycles after eg_ready
  // rises at which plane 0 starts the source's reports beyond the window, and the seed
  localparam int UNHELD_OFFSET = 12;
  localparam int UNHELD_SEED = 1;
  // the source's late packets, E + 17, E + 15, E + 16 and E + 18 to E + 21, as indices from E - 16
  localparam int UNHELD_LATE [7] = '{33, 31, 32, 34, 35, 36, 37};
  // the full run's slot phases: six sources send one long packet each on plane 0, interleaved cell by cell
  // at the full rate, while plane 1 carries short packets of the other sources, once at each core period.
  // The seed is one at which release 2.3 returns plane 0's credits up to 14 fab cycles late at 678 ps.
  localparam int SLOT_PHASES = 2;
  localparam int SLOT_PERIOD_PS [SLOT_PHASES] = '{645, 678};
  localparam int SLOT_SOURCES = 6;
  localparam int SLOT_CELLS = 101;
  localparam int SLOT_OTHER_PCT = 40;
  localparam int SLOT_SEED = 5;
  localparam real SLOT_PHASE_DEADLINE_NS = 20000.0;

  // cells in flight that keep FREE_SLOTS clear of RESERVE, so no packet is refused in a clean run
  localparam int BACKLOG_LIMIT = SLOTS_IDLE - 256 - 100;

  typedef enum int {S_IDLE, S_ACTIVE, S_DROPPING, S_RESYNC, S_UNKNOWN} context_e;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTY} ready_e;
  typedef enum int {BURSTS_WITHIN_LIMIT, BURSTS_SATURATING, BURSTS_BEYOND_EGRESS} burst_regime_e;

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
  bit small_beyond = 1'b0;
  bit run_phases = 1'b0;
  bit tie_only = 1'b0;
  int unsigned tie_rate_seed = 0;
  int unsigned tie_pairs_seed = 0;
  int unsigned uneven_seed = 0;
  int unsigned long_seed = 0;
  int unsigned pairs_rounds_seed = 0;
  int unsigned long_interleave_seed = 0;
  int unsigned overtake_seed = 0;
  int overtake_later = 0;
  int overtake_wait = -1;
  int release_gap_cells = RELEASE_GAP_CELLS;
  int unsigned crowded_seed = CROWDED_SEED;
  event clocks_restart;
  bit clocks_stop = 1'b0;
  int clocks_running = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
      random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void reseed(input int unsigned value);
    random_state = 32'h2545_F491 ^ (value * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    void'(next_random());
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
  longint count_read [C_COUNT];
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
  cell_t urgent [PLANE_QUEUES][$];
  cell_t queue [PLANE_QUEUES][$];
  // a queued packet that waits until another one has been sent whole, on whichever plane
  int send_after [int];
  int credits [PLANES];
  int grants_left [PLANES];
  int grant_run [PLANES];
  bit await_grant [PLANES];
  // the 16 grants after a fab reset hold the credit wire, so the credits of cells sent meanwhile
  // follow them one a cycle; the bound applies again once pl_credit is low after the grant
  bit grant_backlog [PLANES];
  int since_send [PLANES];
  real send_time [PLANE_QUEUES][$];
  // each cell keeps the credit bound of the traffic that it was sent in, 0 where none applies
  int send_limit [PLANE_QUEUES][$];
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
  int credit_worst_unbounded = -1;
  int credit_phase_worst = 0;
  int credit_plane_worst [PLANES];
  real credit_plane_sent [PLANES];
  int credit_margin = 0;
  longint plane_cells [PLANES];
  real plane_first [PLANES];
  real plane_last [PLANES];
  bit plane_measure = 1'b0;
  real fab_release_time = 0.0;
  int burst_margin = BURST_MARGIN;
  int burst_packet_cells = BURST_PACKET_CELLS;
  int burst_regime = BURSTS_WITHIN_LIMIT;
  longint burst_start_cycle = 0;
  longint burst_start_beats = 0;
  bit burst_record = 1'b0;
  bit burst_lose_packet = 1'b0;
  int lost_id = -1;
  real burst_cells [$];
  real burst_stored [$];
  real grant_time [PLANES];

  // The sender sends a cell without a credit only as a deliberate overrun, which bench::send_overrun
  // arms. It goes at the planned capture edge, or with none planned once the sender holds no credit
  // and has seen none for two cycles, and it is an overrun only if no credit came back in its own cycle.
  localparam int OVERRUN_PENDING = 0;
  localparam int OVERRUN_MADE = 1;
  localparam int OVERRUN_CREDITED = 2;
  localparam int OVERRUN_PAUSE = 2;
  int since_credit [PLANES];
  bit overrun_armed [PLANES];
  bit overrun_flight [PLANES];
  cell_t overrun_cell [PLANES];
  real overrun_edge [PLANES];
  real overrun_time [PLANES];
  int overrun_result [PLANES];
  int grant_edges = 0;
  logic [PLANES-1:0] error_bits = '0;

  // generator
  int active [PLANE_QUEUES][$];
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
  longint core_cycle = 0;
  longint last_beat_cycle = 0;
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

  // discard phases: cells before each cut, and the longest stretch of each plane without a credit
  int discard_cells = 0;
  int unsigned discard_seed = DISCARD_SEED;
  bit discard_only = 1'b0;
  bit stop_measure = 1'b0;
  int stop_run [PLANES];
  int stop_worst [PLANES];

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
      if (backlog_on) begin
        backlog_start(plane);
        return;
      end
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
      if (backlog_on && !backlog_credit_ready(plane))
        return 1'b0;
      if (long_on)
        return long_cell(plane, item);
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

    static function void note_sent(input int plane, input cell_t item, input real capture, input bit lost = 1'b0);
        if (item.id >= 0) begin
        book[item.id].sent++;
        book[item.id].last_capture = capture;
        if (!book[item.id].resolved) begin
          outstanding++;
          book[item.id].counted = 1'b1;
        end
      end
      if (!lost) begin
        send_time[plane].push_back(capture);
        send_limit[plane].push_back(core_rst_n && capture > credit_exempt_until && !grant_backlog[plane]
                                    ? credit_bound : 0);
      end
      since_send[plane] = 0;
      if (burst_record && item.id >= 0) begin
        burst_cells.push_back(capture);
        if (book[item.id].sequence_number[0] && item.index == book[item.id].cells - 1 && !sent_partner(item.id))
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

    // whether the earlier sequence of a pair has gone whole before this packet
    static function bit sent_partner(input int id);
      int key;
      key = record_key(book[id].source, book[id].sequence_number - 16'd1);
      return !key_map.exists(key) || book[key_map[key]].sent == book[key_map[key]].cells;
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
        // reported once, so that a drain does not wait for it
        if (book[front].must && !book[front].delivered) begin
          fail($sformatf("source 0x%02h sequence 0x%04h was passed over by 0x%04h", source,
                         book[front].sequence_number, book[id].sequence_number));
          book[front].must = 1'b0;
        end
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
      last_beat_cycle = core_cycle;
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
      error_bits = '0;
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
        repeat (which == 0 ? 16 : 8) @(posedge core_clk);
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
      error_bits = '0;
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

    // Every plane sends one source's cell in the same cycle, and their lost reports tie, so the manager
    // takes them one a core cycle. From four planes on that backlog, about (4 - 1.55) x 32 / 4 = 20
    // reports a plane, overruns the 16-entry report queues, so the flush's credits are measured only and
    // the cells after it wait for every credit.
    static task flush_contexts();
      int bound;
      bound = credit_bound;
      if (PLANES > 3)
        credit_bound = CREDIT_UNBOUNDED;
        for (int l = 0; l < LOCAL_SOURCES; l++)
        for (int p = 0; p < PLANES; p++)
          if (!context_busy[p][l])
            queue_packet(p, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b1);
      wait_sent();
      if (PLANES > 3)
        wait_credits();
      credit_bound = bound;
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
      for (int c = 0; c < C_COUNT; c++) begin
        cfg_read(counter_address(c), value[c]);
        count_read[c] = longint'(value[c]);
      end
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

    // Bursts of one- or two-cell packets: every plane sends at full rate, first the later sequence of its
    // pairs and then the earlier sequence of the pairs that the plane before it began, so that every later
    // sequence is stored, and all of them odd, into one window macro. The period is the shortest that
    // keeps any 32 core cycles at 32 cells, plus the margin.
    static task window_bursts(input int bursts);
      int length;
      int half;
      int shortest;
      int period;
      string regime;
      int start;
      int last_send [PLANES];
      int l;
      int id;
      int partner_plane;
      int partner [PLANE_QUEUES][$];
      length = BURST_CELLS / PLANES;
      half = length / burst_packet_cells / 2;
      shortest = int'($floor(32.0 * core_period / fab_period)) + 1;
      period = shortest + burst_margin;

      // the regime follows from the period, since every burst sends the same cells and stores
      if (period >= shortest)
        burst_regime = BURSTS_WITHIN_LIMIT;
      else if (burst_packet_cells == 1)
        burst_regime = BURSTS_SATURATING;
      else
        burst_regime = BURSTS_BEYOND_EGRESS;
      case (burst_regime)
        BURSTS_WITHIN_LIMIT:
          regime = $sformatf("within the window limit, credits held to %0d fab cycles", CREDIT_LIMIT);
        BURSTS_SATURATING: begin
          regime = $sformatf("above the window limit, the windows saturate, credits held to %0d fab cycles",
                             SATURATED_CREDIT_LIMIT - credit_margin);
          if (credit_margin != 0)
            regime = $sformatf("%s (%0d less a margin of %0d)", regime, SATURATED_CREDIT_LIMIT, credit_margin);
          regime = $sformatf("%s and at least %0.2f cells per core cycle delivered", regime,
                             SATURATED_CELLS_PER_CYCLE);
        end
        default:
          regime = "above the egress rate, in neither regime, credits and delivered rate measured only";
      endcase
      note($sformatf("bursts of %0d-cell packets every %0d fab cycles (%0d at the window limit): %s",
                     burst_packet_cells, period, shortest, regime));

      // each source starts at an even sequence
      for (l = 0; l < LOCAL_SOURCES; l++)
        if (next_seq[l][0])
          queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      drain(100);

      burst_cells.delete();
      burst_stored.delete();
      burst_record = 1'b1;
      if (burst_regime == BURSTS_SATURATING)
        credit_bound = SATURATED_CREDIT_LIMIT - credit_margin;
      else if (burst_regime == BURSTS_BEYOND_EGRESS)
        credit_bound = CREDIT_UNBOUNDED;
      @(posedge fab_clk);
      burst_start_cycle = core_cycle;
      burst_start_beats = beats_total;
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      l = 0;
      for (int k = 0; k < bursts; k++) begin
        start = 1 + k * period;
        for (int i = 0; i < half; i++)
          for (int p = 0; p < PLANES; p++) begin
            partner[p].push_back(new_record({slice, 5'(l)}, next_seq[l], (p + 1) % PLANES, burst_packet_cells,
                                            rnd_between(1, 32)));
            if (burst_lose_packet && k == bursts - 1 && i == 0 && p == 0)
              lost_id = partner[p][0];
            id = new_record({slice, 5'(l)}, next_seq[l] + 16'd1, p, burst_packet_cells, rnd_between(1, 32));
            next_seq[l] += 2;
            queue_burst_packet(p, id, start + i * burst_packet_cells, last_send[p]);
            l = (l + 1) % LOCAL_SOURCES;
          end
        for (int i = 0; i < half; i++)
          for (int p = 0; p < PLANES; p++) begin
            partner_plane = (p + 1) % PLANES;
            queue_burst_packet(partner_plane, partner[p][i], start + (half + i) * burst_packet_cells,
                               last_send[partner_plane]);
          end
        for (int p = 0; p < PLANES; p++)
          partner[p].delete();
      end
      wait_sent();
      credit_bound = CREDIT_LIMIT;
      burst_record = 1'b0;
      drain(100);
    endtask

    // the cells of one packet in consecutive fab cycles from the first one given
    static function void queue_burst_packet(input int plane, input int id, input int first, inout int last_send);
      for (int k = 0; k < book[id].cells; k++) begin
        queue[plane].push_back('{bits: build_cell(id, k), id: id, index: k, gap: first + k - last_send});
        last_send = first + k;
      end
    endfunction

    static task test_small();
      small_traffic("small", "small_burst", 1'b1);
      backlog_option();
      if (small_beyond)
        beyond_phases();
    endtask

    static task small_traffic(input string name, input string burst_name, input bit backlog);
      real gbps;
      real guaranteed;
      longint earlier [C_COUNT];
      // the case sends one-cell packets at the full rate of every plane, beyond the egress rate
      play_model_case("one_cell", SATURATED_CREDIT_LIMIT);
      power_up(1'b1, TIMEOUT_RESET);
      generator_sources = 16;

      // out-of-order packets below the window limit keep the 10-cycle bound
      phase_credits_clear();
      window_pairs(WINDOW_PAIRS, 0, WINDOW_STORED_PER_CYCLE);
      window_pairs(WINDOW_PAIRS, 1 % PLANES, WINDOW_STORED_PER_CYCLE);
      wait_credits();
      $display("FIGURE %s_window_credit_cycles %0d", name, credit_phase_worst);
      check_counters({name, " below the window limit"});

      // bursts at the window limit keep it too, and bursts above it get what their regime promises
      earlier = count_read;
      phase_credits_clear();
      window_bursts(WINDOW_BURSTS);
      judge_bursts(burst_name, {name, " in bursts"}, earlier);
      if (!backlog) begin
        check_idle({name, " at rest"});
        return;
      end

      // a standing backlog of one-cell packets saturates the windows
      clear_counters();
      generator_min_cells = 1;
      generator_max_cells = 1;
      generator_interleave = 1;
      generator_start_pct = 100;
      generator_backlog = 500;
      phase_credits_clear();
      credit_bound = SATURATED_CREDIT_LIMIT;
      generator_start = 1'b1;
      measure_egress(beats_total + 1000, 5000, gbps);
      $display("FIGURE %s_egress_gbps %0.1f", name, gbps);
      guaranteed = SATURATED_CELLS_PER_CYCLE * 256.0 / core_period;
      if (gbps < guaranteed)
        fail($sformatf("%0.1f Gb/s delivered with the windows saturated, at least %0.1f guaranteed", gbps,
                       guaranteed));
      drain(400);
      credit_bound = CREDIT_LIMIT;
      check_counters(name);
      check_idle({name, " at rest"});
      $display("FIGURE %s_saturated_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures({name, "_saturated"});
    endtask

    static function void phase_credits_clear();
      credit_phase_worst = 0;
      for (int p = 0; p < PLANES; p++) begin
        credit_plane_worst[p] = 0;
        credit_plane_sent[p] = 0.0;
      end
    endfunction

    // each plane's worst credit since the last clear, with the capture of the cell that it returned
    static function void plane_credit_figures(input string name);
      for (int p = 0; p < PLANES; p++) begin
        $display("FIGURE %s_plane%0d_credit_cycles %0d", name, p, credit_plane_worst[p]);
        if (credit_plane_worst[p] > 0)
          note($sformatf("%s: plane %0d worst credit %0d fab cycles, for the cell captured at %0.3f ns", name, p,
                         credit_plane_worst[p], credit_plane_sent[p]));
      end
    endfunction

    // the most cells and stores in any 32 core cycles tell whether the bursts went above the window limit
    static task judge_bursts(input string name, input string when, input longint earlier [C_COUNT]);
      int cells;
      int stored;
      string limit;
      string beyond;
      wait_credits();
      cells = window_peak(burst_cells);
      stored = window_peak(burst_stored);
      $display("FIGURE %s_peak_cells %0d", name, cells);
      $display("FIGURE %s_peak_stored %0d", name, stored);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      limit = burst_packet_cells == 1 || stored > 16 ? "window limit" : "egress rate";
      beyond = $sformatf("bursts sent %0d cells and %0d stored packets in 32 core cycles, beyond the %s", cells,
                         stored, limit);
      if (burst_regime == BURSTS_WITHIN_LIMIT) begin
        if (cells > 32 || stored > 16)
          fail(beyond);
        check_counters({when, " at the window limit"});
      end else begin
        if (cells > 32 || stored > 16)
          note(beyond);
        else
          fail($sformatf("bursts meant to go above the limit sent %0d cells and %0d stored packets in 32 core cycles",
                         cells, stored));
        check_counters({when, " above the window limit"});
        check_bursts_above(name, earlier);
      end
    endtask

    // Bursts above the limit must still deliver every packet in order, which the scoreboard checks,
    // with no sequence passed or dropped. One-cell bursts must keep half the egress rate.
    static function void check_bursts_above(input string name, input longint earlier [C_COUNT]);
      longint sent;
      longint delivered;
      longint cycles;
      real rate;
      sent = longint'(burst_cells.size());
      delivered = beats_total - burst_start_beats;
      cycles = last_beat_cycle - burst_start_cycle;
      rate = cycles > 0 ? real'(delivered) / real'(cycles) : 0.0;
      $display("FIGURE %s_cells_per_cycle %0.3f", name, rate);
      note($sformatf("bursts: %0d cells sent, %0d delivered in %0d core cycles", sent, delivered, cycles));
      if (delivered != sent)
        fail($sformatf("bursts delivered %0d of the %0d cells sent", delivered, sent));
      if (count_read[C_SKIP] != earlier[C_SKIP])
        fail($sformatf("TIMEOUT_SKIP counted %0d passes during the bursts",
                       count_read[C_SKIP] - earlier[C_SKIP]));
      foreach (earlier[c])
        if ((c == C_LOST || c == C_WINDOW || c == C_NOSLOT) && count_read[c] != earlier[c])
          fail($sformatf("%s counted %0d during the bursts", counter_name(c), count_read[c] - earlier[c]));
      if (burst_regime == BURSTS_SATURATING && rate < SATURATED_CELLS_PER_CYCLE)
        fail($sformatf("bursts delivered %0.3f cells per core cycle with the windows saturated, %0.2f guaranteed",
                       rate, SATURATED_CELLS_PER_CYCLE));

      // no credit bound applies, so only a run shorter than the release timeout shows that none passed
      if (burst_regime == BURSTS_BEYOND_EGRESS && cycles >= longint'(timeout_cycles))
        fail($sformatf("bursts took %0d core cycles, TIMEOUT %0d, so a release timeout cannot be ruled out", cycles,
                       timeout_cycles));
    endfunction

    // Every reset asserted and every clock stopped low, then the clocks started again at phases drawn from
    // the new seed, as at time zero. A run that follows is then the one that the seed gives on its own.
    static task restart(input int unsigned new_seed);
      for (int which = 0; which < 3; which++)
        set_reset(which, 1'b0);
      reset_asserted(0);
      reset_asserted(1);
      clocks_stop = 1'b1;
      #(2.0 * mgmt_period);
      if (clocks_running != 0)
        fail($sformatf("%0d clocks still running after their stop", clocks_running));
      clocks_stop = 1'b0;
      core_low_core = 0;
      core_low_fab = 0;
      core_low_mgmt = 0;
      core_high_mgmt = 0;
      fab_low_fab = 0;
      mgmt_low_mgmt = 0;
      mgmt_high_mgmt = 0;
      reseed(new_seed);
      -> clocks_restart;
      #0.001;
    endtask

    // the runs above the window limit that sign-off judges, each replayed after a restart with its seed
    static task beyond_phases();
      string name;
      int errors_before;
      for (int k = 0; k < BEYOND_PHASES; k++) begin
        name = $sformatf("small_beyond_m%0d%s_s%0d", -BEYOND_MARGIN[k],
                         BEYOND_PACKET_CELLS[k] == 1 ? "" : $sformatf("_c%0d", BEYOND_PACKET_CELLS[k]), BEYOND_SEED[k]);
        note($sformatf("%s: the small run to its bursts with +burst_margin=%0d +burst_packet_cells=%0d +seed=%0d",
                       name, BEYOND_MARGIN[k], BEYOND_PACKET_CELLS[k], BEYOND_SEED[k]));
        errors_before = errors;
        burst_margin = BEYOND_MARGIN[k];
        burst_packet_cells = BEYOND_PACKET_CELLS[k];
        restart(BEYOND_SEED[k]);
        small_traffic(name, name, 1'b0);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
      end
    endtask

    // One-cell packets of every source behind a standing backlog, appended to the small run by
    // +backlog_planes=random with each packet on a random plane, or by +backlog_planes=fixed with each
    // source kept on plane source % PLANES. Each source's packets are drawn in sequence order with their
    // planes, and a plane sends the oldest of its own that lies at most BACKLOG_AHEAD sequences beyond the
    // source's oldest unsent packet, which keeps the interface's rule. A credit becomes usable 0 to
    // BACKLOG_TURNAROUND fab cycles after the edge at which the sender counts it.
    localparam int BACKLOG_AHEAD = 2;
    localparam int BACKLOG_TURNAROUND = 6;
    localparam int BACKLOG_WARMUP = 4000;
    localparam int BACKLOG_WINDOWS = 3;
    localparam int BACKLOG_WINDOW = 20000;
    static bit backlog_on = 1'b0;
    static bit backlog_fixed = 1'b0;
    static bit backlog_stopping = 1'b0;
    static bit backlog_counting = 1'b0;
    static int backlog_ids [LOCAL_SOURCES][$];
    static real backlog_usable [PLANE_QUEUES][$];
    static longint backlog_idle [PLANES];

    static task backlog_option();
      string value;
      string name;
      longint start_beats;
      real start_time;
      real gbps;
      real worst;
      longint idle;
      int cycles;
      if (!$value$plusargs("backlog_planes=%s", value))
        return;
      if (value != "random" && value != "fixed") begin
        fail($sformatf("+backlog_planes=%s, random or fixed are taken", value));
        return;
      end
      name = {"small_backlog_", value};
      backlog_fixed = value == "fixed";
      deadline_ns += (BACKLOG_WARMUP + BACKLOG_WINDOWS * BACKLOG_WINDOW) * core_period + 20000.0;
      note($sformatf("%s: one-cell packets of %0d sources, %s, at most %0d sequences ahead, turnaround 0 to %0d fab cycles, TIMEOUT %0d",
                     name, LOCAL_SOURCES, backlog_fixed ? "each source on one plane" : "each packet on a random plane",
                     BACKLOG_AHEAD, BACKLOG_TURNAROUND, timeout_cycles));

      // traffic
      clear_counters();
      bench_defaults();
      generator_max_cells = 1;
      generator_interleave = 1;
      generator_start_pct = 100;
      generator_backlog = BACKLOG_LIMIT;
      ready_mode = READY_HIGH;
      for (int l = 0; l < LOCAL_SOURCES; l++)
        backlog_ids[l].delete();
      for (int p = 0; p < PLANES; p++) begin
        backlog_usable[p].delete();
        backlog_idle[p] = 0;
      end
      backlog_stopping = 1'b0;
      backlog_on = 1'b1;
      fork
        while (backlog_on) begin
          @(negedge fab_clk);
          backlog_credit_edge();
        end
      join_none
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      generator_start = 1'b1;
      core_cycles(BACKLOG_WARMUP);

      // windows, between falling edges so that no beat of an edge is in doubt
      worst = 1.0e9;
      backlog_counting = 1'b1;
      @(negedge core_clk);
      for (int w = 1; w <= BACKLOG_WINDOWS; w++) begin
        start_beats = beats_total;
        start_time = $realtime;
        repeat (BACKLOG_WINDOW) @(negedge core_clk);
        gbps = 256.0 * (beats_total - start_beats) / ($realtime - start_time);
        note($sformatf("%s: window %0d, %0d beats in %0d core cycles (%0.1f to %0.1f ns)", name, w,
                       beats_total - start_beats, BACKLOG_WINDOW, start_time, $realtime));
        $display("FIGURE %s_window%0d_gbps %0.1f", name, w, gbps);
        if (gbps < worst)
          worst = gbps;
      end
      backlog_counting = 1'b0;
      $display("FIGURE %s_gbps %0.1f", name, worst);
      if (worst < SATURATED_CELLS_PER_CYCLE * 256.0 / core_period)
        fail($sformatf("%s: %0.1f Gb/s delivered with the windows saturated, at least %0.1f guaranteed", name, worst,
                       SATURATED_CELLS_PER_CYCLE * 256.0 / core_period));
      idle = 0;
      for (int p = 0; p < PLANES; p++)
        idle += backlog_idle[p];
      $display("FIGURE %s_idle_credit_cycles %0d", name, idle);
      if (idle > 0)
        note($sformatf("%s: planes held a usable credit in %0d fab cycles of the windows with no packet that the rule of %0d ahead or the backlog limit let go",
                       name, idle, BACKLOG_AHEAD));

      // the packets already drawn go out before the drain
      backlog_stopping = 1'b1;
      cycles = 0;
      while (!backlog_sent() && cycles < 4000) begin
        @(posedge fab_clk);
        cycles++;
      end
      if (!backlog_sent())
        fail($sformatf("%s: the packets drawn were not sent", name));
      drain(400);
      backlog_on = 1'b0;
      credit_bound = CREDIT_LIMIT;
      check_counters(name);
      check_idle({name, " at rest"});
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
    endtask

    // the source's sent packets leave its list, and new ones are drawn up to BACKLOG_AHEAD beyond the oldest
    static function void backlog_draw(input int l);
      while (backlog_ids[l].size() > 0 && book[backlog_ids[l][0]].sent == book[backlog_ids[l][0]].cells)
        void'(backlog_ids[l].pop_front());
      while (!backlog_stopping && backlog_ids[l].size() <= BACKLOG_AHEAD) begin
        backlog_ids[l].push_back(new_record({slice, 5'(l)}, next_seq[l], backlog_fixed ? l % PLANES : rnd(PLANES),
                                            1, rnd_between(1, 32)));
        next_seq[l]++;
      end
    endfunction

    static function bit backlog_sent();
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        backlog_draw(l);
        if (backlog_ids[l].size() > 0)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // the generator's start on a plane: the oldest unsent packet of that plane from the first source found
    static function void backlog_start(input int plane);
      int offset;
      int l;
      int id;
      offset = rnd(LOCAL_SOURCES);
      for (int k = 0; k < LOCAL_SOURCES; k++) begin
        l = (offset + k) % LOCAL_SOURCES;
        if (context_busy[plane][l] || !synced[l])
          continue;
        backlog_draw(l);
        for (int j = 0; j < backlog_ids[l].size(); j++) begin
          id = backlog_ids[l][j];
          if (book[id].plane == plane && book[id].sent == 0) begin
            context_busy[plane][l] = 1'b1;
            active[plane].push_back(id);
            return;
          end
        end
      end
    endfunction

    // credits that the link layer's turnaround still holds back at an edge
    static function int backlog_waiting(input int plane, input real edge_time);
      int count;
      count = 0;
      for (int k = 0; k < backlog_usable[plane].size(); k++)
        if (backlog_usable[plane][k] > edge_time + 0.001)
          count++;
      return count;
    endfunction

    static function bit backlog_credit_ready(input int plane);
      return credits[plane] > backlog_waiting(plane, $realtime);
    endfunction

    // Run at each falling fab_clk edge, where pl_credit and pl_valid hold what the sender sees and drove at
    // the rising edges around it. A credit seen at the next edge is usable 0 to BACKLOG_TURNAROUND edges later.
    static function void backlog_credit_edge();
      real last_edge;
      last_edge = $realtime - fab_period / 2.0;
      for (int p = 0; p < PLANES; p++) begin
        if (backlog_counting && pl_valid[p] !== 1'b1 && credits[p] > backlog_waiting(p, last_edge))
          backlog_idle[p]++;
        for (int k = backlog_usable[p].size() - 1; k >= 0; k--)
          if (backlog_usable[p][k] < $realtime)
            backlog_usable[p].delete(k);
        if (pl_credit[p] === 1'b1)
          backlog_usable[p].push_back($realtime + fab_period / 2.0 + rnd(BACKLOG_TURNAROUND + 1) * fab_period);
      end
    endfunction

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
      overrun_phase();
    endtask

    // overruns, one plane at a time
    static function void forget_record(input int id);
      logic [6:0] source;
      int index;
      source = book[id].source;
      key_map.delete(record_key(source, book[id].sequence_number));
      index = -1;
      foreach (pending[source][k])
        if (pending[source][k] == id)
          index = k;
      if (index >= 0)
        pending[source].delete(index);
      book.delete(id);
    endfunction

    // a one-cell packet of the plane's reserved source, sent without a credit; a dropped cell leaves no
    // record, and its sequence goes to the source's next packet, so no hole waits for the timeout
    static task send_overrun(input int plane, input real edge_time, output bit made);
      int l;
      int id;
      int cycles;
      logic [15:0] number;
      made = 1'b0;
      if (test_name != "errors") begin
        fail($sformatf("an overrun on plane %0d outside the errors run", plane));
        return;
      end
      l = LOCAL_SOURCES - PLANES + plane;
      number = next_seq[l]++;
      id = new_record({slice, 5'(l)}, number, plane, 1, rnd_between(1, 32));
      overrun_cell[plane] = '{bits: build_cell(id, 0), id: id, index: 0, gap: 0};
      overrun_edge[plane] = edge_time;
      overrun_result[plane] = OVERRUN_PENDING;
      overrun_armed[plane] = 1'b1;
      cycles = 0;
      while ((overrun_armed[plane] || overrun_flight[plane]) && cycles < 20000) begin
        @(posedge fab_clk);
        #0.01;
        cycles++;
      end
      if (overrun_armed[plane]) begin
        overrun_armed[plane] = 1'b0;
        fail($sformatf("plane %0d sender never ran out of credits for its overrun", plane));
      end
      if (overrun_result[plane] == OVERRUN_CREDITED) begin
        note($sformatf("plane %0d overrun met a credit in its own cycle and was sent as a good cell", plane));
        return;
      end
      forget_record(id);
      next_seq[l] = number;
      if (overrun_result[plane] == OVERRUN_MADE) begin
        error_bits[plane] = 1'b1;
        made = 1'b1;
      end
    endtask

    static task wait_grant(input real release_time);
      bit waiting;
      for (int cycles = 0; cycles < 200; cycles++) begin
        waiting = 1'b0;
        for (int p = 0; p < PLANES; p++)
          if (grant_time[p] < release_time)
            waiting = 1'b1;
        if (!waiting)
          return;
        @(posedge fab_clk);
        #0.01;
      end
      fail("no credit granted after a fab reset");
    endtask

    // the slice is idle, so the reset only marks every context, which discards no packet
    static function void fab_reset_contexts();
      for (int p = 0; p < PLANES; p++)
        for (int l = 0; l < LOCAL_SOURCES; l++)
          mark_resync(p, l);
    endfunction

    // fab_clk edges from the first one after the release of fab_rst_n to the one that samples the first
    // credit of the grant
    static task calibrate_grant();
      real first_edge;
      real release_time;
      @(posedge fab_clk);
      #(0.5 * fab_period);
      set_reset(1, 1'b0);
      fab_reset_contexts();
      #(10.0 * fab_period);
      set_reset(1, 1'b1);
      release_time = $realtime;
      fab_release_time = release_time;
      first_edge = release_time + 0.5 * fab_period;
      wait_grant(release_time);
      grant_edges = int'((grant_time[0] - first_edge) / fab_period) + 1;
      for (int p = 1; p < PLANES; p++)
        if (grant_time[p] != grant_time[0])
          fail($sformatf("planes 0 and %0d start their grants %0.3f ns apart", p, grant_time[p] - grant_time[0]));
      note($sformatf("the first credit after a fab reset is sampled at fab_clk edge %0d after the release",
                     grant_edges));
      if (grant_edges < 3)
        fail("the grant follows the fab reset too closely for an overrun ahead of it");
      wait_credits();
    endtask

    // A fab reset released so that the last cycle before the grant's first credit carries the overrun. The
    // sender holds no credit in that cycle, and the port is out of reset, because it grants at that edge.
    static task fab_overrun(input int plane, input real edge_time, output bit made);
      real release_time;
      made = 1'b0;
      release_time = edge_time - (grant_edges - 1.5) * fab_period;
      if (release_time - 10.0 * fab_period < $realtime) begin
        fail("an overrun after a fab reset was planned too soon");
        return;
      end
      #(release_time - 10.0 * fab_period - $realtime);
      set_reset(1, 1'b0);
      fab_reset_contexts();
      #(release_time - $realtime);
      set_reset(1, 1'b1);
      fab_release_time = $realtime;
      send_overrun(plane, edge_time, made);
      wait_grant(release_time);
      for (int p = 0; p < PLANES; p++)
        if (grant_time[p] < edge_time + 0.5 * fab_period || grant_time[p] > edge_time + 1.5 * fab_period)
          fail($sformatf("plane %0d first credit sampled at %0.3f ns, calibrated for %0.3f ns", p, grant_time[p],
                         edge_time + fab_period));
      if (made && (overrun_time[plane] < edge_time - 0.01 || overrun_time[plane] > edge_time + 0.01))
        fail($sformatf("plane %0d overrun sampled at %0.3f ns, planned for %0.3f ns", plane, overrun_time[plane],
                       edge_time));
      wait_credits();
    endtask

    // packets of three cells or more at the full rate of both planes keep within the window limit
    static task later_traffic();
      bench_defaults();
      generator_min_cells = 3;
      generator_start = 1'b1;
      #(1000.0);
      drain(300);
    endtask

    // later traffic on both planes, then the flag is cleared by a write of 1 to its own bit alone
    static task overrun_aftermath(input int plane, input string what);
      logic [31:0] flag;
      int l;
      flag = 32'(1) << plane;
      l = LOCAL_SOURCES - PLANES + plane;

      // the dropped cell's sequence goes to a two-cell packet, so that cell would show by its descriptor
      queue_packet(plane, {slice, 5'(l)}, next_seq[l]++, 2, rnd_between(1, 32), 1'b0);
      wait_sent();
      later_traffic();
      check_counters(what);
      check_idle(what);
      expect_register(REG_ERROR, flag, {what, ", after later traffic"});

      cfg_write_register(REG_ERROR, 32'd0);
      expect_register(REG_ERROR, flag, {what, ", after a write of 0"});
      cfg_write_register(REG_ERROR, ~flag);
      expect_register(REG_ERROR, flag, {what, ", after a write of 1 to every other bit"});
      cfg_write_register(REG_ERROR, flag);
      error_bits[plane] = 1'b0;
      expect_register(REG_ERROR, 32'd0, {what, ", after a write of 1 to its bit"});
    endtask

    static task overrun_after_fab_reset(input int plane);
      string what;
      bit made;
      real edge_time;
      what = $sformatf("overrun on plane %0d ahead of the grant", plane);
      @(posedge fab_clk);
      edge_time = $realtime + (grant_edges + 14) * fab_period;
      fab_overrun(plane, edge_time, made);
      if (!made)
        fail($sformatf("%s was not made", what));
      expect_register(REG_ERROR, 32'(error_bits), what);
      flush_contexts();
      overrun_aftermath(plane, what);
    endtask

    // one-cell packets at the full rate of both planes saturate the windows until the credits run out
    static task overrun_saturated(input int plane);
      string what;
      bit made;
      what = $sformatf("overrun on plane %0d with the windows saturated", plane);
      bench_defaults();
      generator_sources = LOCAL_SOURCES - PLANES;
      generator_min_cells = 1;
      generator_max_cells = 1;
      generator_interleave = 1;
      generator_start_pct = 100;
      generator_backlog = 500;
      credit_bound = SATURATED_CREDIT_LIMIT;
      generator_start = 1'b1;
      made = 1'b0;
      for (int tries = 0; tries < 64 && !made; tries++)
        send_overrun(plane, 0.0, made);
      if (!made)
        fail($sformatf("%s was not made", what));
      expect_register(REG_ERROR, 32'(error_bits), {what, ", in traffic"});
      #(500.0);
      drain(300);
      credit_bound = CREDIT_LIMIT;
      overrun_aftermath(plane, what);
    endtask

    // an access to ERROR whose cfg_req is sampled at start_edge, a mgmt_clk edge at least two cycles ahead
    static task timed_access(input bit write, input logic [31:0] data, input real start_edge,
                             output logic [31:0] rdata, output real ack_edge);
      #(start_edge - 1.5 * mgmt_period - $realtime);
      @(posedge mgmt_clk);
      if ($realtime < start_edge - mgmt_period - 0.01 || $realtime > start_edge - mgmt_period + 0.01)
        fail($sformatf("access to ERROR planned to start at %0.3f ns is late", start_edge));
      cfg_access(write, REG_ERROR, data, rdata, 1'b1);
      ack_edge = mgmt_edge_time;
    endtask

    // An overrun at a fab_clk edge offset from the latest one at or before the access's start edge. The
    // outcome is fixed up to the start edge and after the acknowledge edge, and free between them.
    static task window_case(input int plane, input bit write, input int offset, inout int counts [2][4]);
      logic [31:0] flag;
      logic [31:0] data;
      logic [31:0] after;
      real fab_reference;
      real start_edge;
      real ack_edge;
      real edge_time;
      int lead;
      int side;
      bit made;
      bit wrong;
      string what;
      string outcome;
      string access_name;
      flag = 32'(1) << plane;
      lead = int'($ceil((grant_edges + 16) * fab_period / mgmt_period)) + 1;
      @(posedge fab_clk);
      fab_reference = $realtime;
      @(posedge mgmt_clk);
      start_edge = $realtime + lead * mgmt_period;
      edge_time = fab_reference + ($floor((start_edge - fab_reference) / fab_period + 0.001) + offset) * fab_period;
      fork
        timed_access(write, flag, start_edge, data, ack_edge);
        fab_overrun(plane, edge_time, made);
      join
      access_name = write ? "clear" : "read";
      what = $sformatf("%s of ERROR, overrun on plane %0d at %0.3f ns from its start edge and %0.3f ns from its acknowledge edge",
                       access_name, plane, edge_time - start_edge, edge_time - ack_edge);
      if (!made) begin
        fail($sformatf("%s: the overrun was not made", what));
        return;
      end
      side = edge_time <= start_edge + 0.001 ? 0 : (edge_time > ack_edge + 0.001 ? 3 : 1);
      cfg_read(REG_ERROR, after);

      if (write) begin
        wrong = side == 0 ? after !== 32'd0 : (side == 3 ? after !== flag : after !== 32'd0 && after !== flag);
        if (side == 1 && after === flag)
          side = 2;
        if (wrong)
          fail($sformatf("%s: ERROR reads 0x%08h after the clear", what, after));
      end else begin
        wrong = side == 0 ? data !== flag : (side == 3 ? data !== 32'd0 : data !== 32'd0 && data !== flag);
        if (side == 1 && data === flag)
          side = 2;
        if (wrong)
          fail($sformatf("%s: the read gives 0x%08h", what, data));
        if (after !== flag)
          fail($sformatf("%s: ERROR reads 0x%08h later", what, after));
      end
      counts[write][side]++;
      case (side)
        0: outcome = "before the window";
        1: outcome = "inside the window, bit seen clear";
        2: outcome = "inside the window, bit seen set";
        default: outcome = "after the window";
      endcase
      note($sformatf("%s: %s", what, outcome));

      cfg_write_register(REG_ERROR, flag);
      error_bits = '0;
      expect_register(REG_ERROR, 32'd0, "ERROR cleared after a window case");
    endtask

    // every fab_clk edge from before the start edge to beyond the latest acknowledge edge, for a read and a clear
    static task overrun_windows();
      logic [31:0] data;
      real start_edge;
      real ack_edge;
      int latency;
      int counts [2][4];
      string access_name;
      latency = 0;
      for (int k = 0; k < 4; k++) begin
        @(posedge mgmt_clk);
        start_edge = $realtime + 2.0 * mgmt_period;
        timed_access(1'b0, 32'd0, start_edge, data, ack_edge);
        if (int'((ack_edge - start_edge) / mgmt_period) > latency)
          latency = int'((ack_edge - start_edge) / mgmt_period);
      end
      note($sformatf("accesses to ERROR acknowledged at most %0d mgmt_clk edges after their start edge", latency));
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < 4; s++)
          counts[w][s] = 0;
      for (int w = 0; w < 2; w++)
        for (int offset = -2; offset <= int'(latency * mgmt_period / fab_period) + 6; offset++)
          window_case((offset + 2 + w) % PLANES, 1'(w), offset, counts);
      for (int w = 0; w < 2; w++) begin
        access_name = w ? "clear" : "read";
        note($sformatf("%s cases: %0d before the window, %0d inside it (%0d seen clear, %0d set), %0d after it",
                       access_name, counts[w][0], counts[w][1] + counts[w][2], counts[w][1], counts[w][2],
                       counts[w][3]));
        if (counts[w][0] == 0 || counts[w][1] + counts[w][2] == 0 || counts[w][3] == 0)
          fail($sformatf("the %s cases missed a side of the window", access_name));
      end

      flush_contexts();
      later_traffic();
      check_counters("after the window cases");
      check_idle("after the window cases");
      expect_register(REG_ERROR, 32'd0, "ERROR after the window cases");
    endtask

    // a sender that breaks the credit rule, on each plane in turn, with no reset after its overrun
    static task overrun_phase();
      int marks;
      if (input_midcycle)
        fail("the overrun phase needs the inputs at the start of the cycle");
      bench_defaults();
      ready_mode = READY_HIGH;

      // a packet discarded lazily above is passed by the release timeout once its source sends again
      marks = lazy_marks;
      clear_counters();
      lazy_marks = marks;
      expect_register(REG_ERROR, 32'd0, "ERROR before the overruns");
      calibrate_grant();
      for (int p = 0; p < PLANES; p++) begin
        overrun_after_fab_reset(p);
        overrun_saturated(p);
      end
      overrun_windows();
    endtask

    // a sender that keeps to its credits never sets a flag
    static task expect_no_overrun();
      logic [31:0] data;
      cfg_read(REG_ERROR, data);
      if (data !== 32'd0)
        fail($sformatf("register ERROR reads 0x%08h at the end of the run", data));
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
      if (discard_only) begin
        discard_phases();
        return;
      end
      if (tie_only) begin
        tie_phases();
        return;
      end
      if (tie_rate_seed != 0) begin
        tie_rate_phase(tie_rate_seed);
        return;
      end
      if (tie_pairs_seed != 0) begin
        tie_pairs_phase(tie_pairs_seed);
        return;
      end
      if (uneven_seed != 0) begin
        uneven_phase(uneven_seed, core_period);
        return;
      end
      if (long_seed != 0) begin
        long_phase(long_seed);
        return;
      end
      if (pairs_rounds_seed != 0) begin
        pairs_rounds_phase(pairs_rounds_seed);
        return;
      end
      if (long_interleave_seed != 0) begin
        long_interleave_phase(long_interleave_seed, core_period);
        return;
      end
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
      if (run_phases)
        stall_phases();
      if (run_phases)
        discard_phases();
      if (run_phases && PLANES > 2)
        tie_phases();
    endtask

    // directed cases of the reorder manager's hazards, each from a restart with its own seed
    static task stall_phases();
      string name;
      int errors_before;
      int unsigned seed_of_phase;
      int offset;
      for (int k = 0; k < OVERTAKE_PHASES; k++) begin
        seed_of_phase = overtake_seed != 0 ? overtake_seed : OVERTAKE_SEED[k];
        name = $sformatf("stall_overtake_s%0d", seed_of_phase);
        note($sformatf("%s: a sender that overtakes its expected packet on plane 0, with +seed=%0d", name,
                       seed_of_phase));
        errors_before = errors;
        restart(seed_of_phase);
        power_up(1'b1, TIMEOUT_RESET);
        overtake_bursts(name);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
        if (overtake_seed != 0)
          break;
      end
      lag_phases();

      name = $sformatf("stall_release_gap_s%0d", RELEASE_GAP_SEED);
      note($sformatf("%s: the release queue without room while eg_ready is high, with +seed=%0d", name,
                     RELEASE_GAP_SEED));
      errors_before = errors;
      restart(RELEASE_GAP_SEED);
      power_up(1'b1, TIMEOUT_RESET);
      release_gap_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));

      name = $sformatf("stall_crowded_jump_s%0d", crowded_seed);
      note($sformatf("%s: crowded heads on both planes, with +seed=%0d", name, crowded_seed));
      errors_before = errors;
      restart(crowded_seed);
      power_up(1'b1, TIMEOUT_RESET);
      crowded_jump_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));

      name = $sformatf("stall_behind_discards_s%0d", BEHIND_SEED);
      note($sformatf("%s: a released packet behind %0d discarded packets of %0d cells, with +seed=%0d", name,
                     BEHIND_DISCARDS, BEHIND_DISCARD_CELLS, BEHIND_SEED));
      errors_before = errors;
      restart(BEHIND_SEED);
      power_up(1'b1, TIMEOUT_RESET);
      behind_discards_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));

      name = $sformatf("stall_lag_discard_s%0d", BEHIND_SEED);
      note($sformatf("%s: an expected packet on plane 0 behind a discarded packet's report, with +seed=%0d", name,
                     BEHIND_SEED));
      errors_before = errors;
      restart(BEHIND_SEED);
      power_up(1'b1, TIMEOUT_RESET);
      lag_discard_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));

      for (int kill = 0; kill < 2; kill++) begin
        name = $sformatf("stall_old_%s_s%0d", kill ? "kill" : "held", OLD_SEED);
        note($sformatf("%s: %s in plane 1's hold after a long stall with eg_ready low, with +seed=%0d", name,
                       kill ? "a kill's report from an idle plane" : "a report held through the stall", OLD_SEED));
        errors_before = errors;
        restart(OLD_SEED);
        power_up(1'b1, kill ? OLD_KILL_TIMEOUT : TIMEOUT_RESET);
        old_report_traffic(name, kill);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
      end

      tie_rate_phase(TIE_RATE_SEED);
      tie_pairs_phase(TIE_PAIRS_SEED);
      uneven_phase(UNEVEN_SEED, UNEVEN_PERIOD_PS / 1000.0);
      long_interleave_phase(LONG_INTERLEAVE_SEED, LONG_INTERLEAVE_PERIOD_PS / 1000.0);

      // +unheld_offset=N starts the reports beyond the window N fab cycles after eg_ready rises
      offset = UNHELD_OFFSET;
      void'($value$plusargs("unheld_offset=%d", offset));
      name = $sformatf("stall_unheld_s%0d", UNHELD_SEED);
      note($sformatf("%s: an expected packet still held on plane 0 when its window reaches it, with +seed=%0d", name,
                     UNHELD_SEED));
      errors_before = errors;
      restart(UNHELD_SEED);
      power_up(1'b1, TIMEOUT_RESET);
      unheld_traffic(name, offset);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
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
      slot_phases();
    endtask

    // each at its own core period after a restart
    static task slot_phases();
      string name;
      int errors_before;
      real run_period;
      run_period = core_period;
      for (int k = 0; k < SLOT_PHASES; k++) begin
        name = $sformatf("full_slot_p%0d", SLOT_PERIOD_PS[k]);
        core_period = SLOT_PERIOD_PS[k] / 1000.0;
        note($sformatf("%s: %0d interleaved packets of %0d cells on plane 0 at %0.3f ns, with +seed=%0d", name,
                       SLOT_SOURCES, SLOT_CELLS, core_period, SLOT_SEED));
        errors_before = errors;
        restart(SLOT_SEED);
        power_up(1'b1, TIMEOUT_RESET);
        slot_traffic(name);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
      end
      core_period = run_period;
    endtask

    // Cell k of every long packet goes before cell k + 1 of any, one a fab cycle, so consecutive cells
    // belong to different sources and the bank that a cell's slot must avoid changes from one core cycle to
    // the next. Plane 1 sends 3- to 10-cell packets of the other sources at about 0.4 cells per fab cycle.
    // The traffic stays within the window limit, so every credit keeps the 10-cycle bound.
    static task slot_traffic(input string name);
      int ids [SLOT_SOURCES];
      int other_cells;
      int other_gap;
      int id;
      int l;
      logic [31:0] data;
      phase_credits_clear();
      ready_mode = READY_HIGH;
      for (int j = 0; j < SLOT_SOURCES; j++)
        ids[j] = new_record({slice, 5'(j)}, next_seq[j]++, 0, SLOT_CELLS, rnd_between(1, 32));
      for (int k = 0; k < SLOT_CELLS; k++)
        for (int j = 0; j < SLOT_SOURCES; j++)
          queue[0].push_back('{bits: build_cell(ids[j], k), id: ids[j], index: k, gap: 0});
      other_cells = 0;
      l = SLOT_SOURCES;
      while (other_cells * 100 < SLOT_OTHER_PCT * SLOT_SOURCES * SLOT_CELLS) begin
        id = new_record({slice, 5'(l)}, next_seq[l]++, 1, rnd_between(3, 10), rnd_between(1, 32));
        for (int k = 0; k < book[id].cells; k++) begin
          other_gap = rnd_between(1, 200 / SLOT_OTHER_PCT - 1);
          queue[1].push_back('{bits: build_cell(id, k), id: id, index: k, gap: other_gap});
        end
        other_cells += book[id].cells;
        l = l == LOCAL_SOURCES - 1 ? SLOT_SOURCES : l + 1;
      end
      wait_sent();
      cfg_read(REG_STATUS, data);
      note($sformatf("%s: FREE_SLOTS %0d after the last cell", name, data[26:16]));
      drain(200);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      check_counters(name);
      check_idle({name, " at rest"});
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
      unmapped = '{16'h0018, 16'h001C, 16'h0054, 16'h0058, 16'h005C, 16'h00FC, 16'h4000, 16'hFFFC};
      foreach (unmapped[k]) begin
        cfg_write_register(unmapped[k], next_random());
        expect_register(unmapped[k], 32'd0, "unmapped address");
      end
      expect_register(REG_CONTROL, {30'd0, slice}, "CONTROL after unmapped writes");
      expect_register(REG_TIMEOUT, timeout_cycles, "TIMEOUT after unmapped writes");
      expect_register(REG_RESERVE, RESERVE_RESET, "RESERVE after unmapped writes");
      expect_register(REG_STATUS, STATUS_IDLE, "STATUS after writes");

      // no overrun flag without an overrun, whatever is written
      expect_register(REG_ERROR, 32'd0, "ERROR reset value");
      cfg_write_register(REG_ERROR, 32'hFFFF_FFFF);
      expect_register(REG_ERROR, 32'd0, "ERROR after a write of ones");
      cfg_write_register(REG_ERROR + 16'd2, 32'h0000_0000);
      expect_register(REG_ERROR + 16'd1, 32'd0, "ERROR at offset 1");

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
      ready_traffic("ready");
      if (run_phases)
        ready_phases();
    endtask

    // Bursty eg_ready holds the egress back for long stretches while the planes go on. A crowded report
    // may then wait only 7 core cycles after the last release, so every credit keeps its bound.
    static task ready_traffic(input string name);
      phase_credits_clear();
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
      check_counters(name);
      check_idle({name, " at rest"});
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
    endtask

    // each seed's ready pattern and traffic from a restart, as in the run of that seed alone
    static task ready_phases();
      string name;
      int errors_before;
      for (int k = 0; k < READY_PHASES; k++) begin
        name = $sformatf("ready_s%0d", READY_SEED[k]);
        note($sformatf("%s: the ready run with +seed=%0d", name, READY_SEED[k]));
        errors_before = errors;
        ready_mode = READY_HIGH;
        ready_level = 1'b1;
        ready_run = 0;
        restart(READY_SEED[k]);
        ready_traffic(name);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
      end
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

    static function bit may_send(input int id);
      int earlier;
      if (id < 0 || !send_after.exists(id))
        return 1'b1;
      earlier = send_after[id];
      return book[earlier].sent == book[earlier].cells;
    endfunction

    // cells queued for a plane at a fab cycle counted from the start edge of a directed sequence
    static function void send_at(input int plane, input int id, input int cycle, inout int last_send);
      queue[plane].push_back('{bits: build_cell(id, 0), id: id, index: 0, gap: cycle - last_send});
      last_send = cycle;
    endfunction

    // One-cell bursts two fab cycles above the window limit from the pairs of half the sources, with a run of
    // 16 packets of one source of the other half on plane 0 every fourth burst, after the wait given. Its
    // expected packet E goes on plane 1 the given cycles later, once E + 1 and E + 2 are sent, and E + 3 on
    // only after E, so the sender keeps the interface's rule of two sequences ahead. E's report can then
    // reach plane 1's head while plane 0 shows a report of its source in every cycle.
    static function int overtake_wait_of(input int run);
      return overtake_wait >= 0 ? overtake_wait : OVERTAKE_WAIT[run];
    endfunction

    static task overtake_bursts(input string name);
      int period;
      int start;
      int attempt;
      int last_send [PLANES];
      int partner [PLANE_QUEUES][$];
      int order [$];
      int runs [$][$];
      int ids [$];
      int id;
      int l;
      int source;
      int position;
      int missing;
      logic [15:0] expected;
      period = int'($floor(32.0 * core_period / fab_period)) - 1;
      for (l = 0; l < LOCAL_SOURCES; l++)
        if (next_seq[l][0])
          queue_packet(l % PLANES, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      drain(100);
      note($sformatf("%s: bursts every %0d fab cycles, %0d runs of an overtaking sender", name, period, OVERTAKE_RUNS));
      phase_credits_clear();
      credit_bound = SATURATED_CREDIT_LIMIT;
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      l = 0;
      attempt = 0;
      for (int k = 0; k < 8 + 4 * OVERTAKE_RUNS; k++) begin
        start = 1 + k * period;
        if (k >= 8 && k % 4 == 0) begin
          source = LOCAL_SOURCES - OVERTAKE_RUNS + attempt;
          expected = next_seq[source];
          next_seq[source] += 17;
          ids.delete();
          for (int j = 0; j < 17; j++)
            ids.push_back(new_record({slice, 5'(source)}, expected + 16'(j), j == 0 ? 1 : 0, 1, rnd_between(1, 32)));
          runs.push_back(ids);
          send_at(0, ids[1], start + overtake_wait_of(attempt), last_send[0]);
          send_at(0, ids[2], start + overtake_wait_of(attempt) + 1, last_send[0]);
          for (int j = 3; j < 17; j++) begin
            send_after[ids[j]] = ids[0];
            send_at(0, ids[j], start + overtake_wait_of(attempt) + j - 1, last_send[0]);
          end

          // plane 1 sends 7 pairs of its own, later packets first, with E among them
          order.delete();
          for (int i = 0; i < 7; i++) begin
            partner[1].push_back(new_record({slice, 5'(l)}, next_seq[l], 1, 1, rnd_between(1, 32)));
            order.push_back(new_record({slice, 5'(l)}, next_seq[l] + 16'd1, 1, 1, rnd_between(1, 32)));
            next_seq[l] += 2;
            l = (l + 1) % (LOCAL_SOURCES - OVERTAKE_RUNS);
          end
          foreach (partner[1][i])
            order.push_back(partner[1][i]);
          position = overtake_wait_of(attempt) + OVERTAKE_LATER[attempt] + overtake_later;
          order.insert(position < order.size() ? position : order.size(), ids[0]);
          foreach (order[i])
            send_at(1, order[i], start + i, last_send[1]);
          partner[1].delete();
          attempt++;
          continue;
        end
        for (int i = 0; i < 8; i++)
          for (int p = 0; p < PLANES; p++) begin
            partner[p].push_back(new_record({slice, 5'(l)}, next_seq[l], (p + 1) % PLANES, 1, rnd_between(1, 32)));
            id = new_record({slice, 5'(l)}, next_seq[l] + 16'd1, p, 1, rnd_between(1, 32));
            next_seq[l] += 2;
            send_at(p, id, start + i, last_send[p]);
            l = (l + 1) % (LOCAL_SOURCES - OVERTAKE_RUNS);
          end
        for (int i = 0; i < 8; i++)
          for (int p = 0; p < PLANES; p++)
            send_at((p + 1) % PLANES, partner[p][i], start + 8 + i, last_send[(p + 1) % PLANES]);
        for (int p = 0; p < PLANES; p++)
          partner[p].delete();
      end
      wait_sent();
      credit_bound = CREDIT_LIMIT;

      // every packet of the runs must leave; a lost one is reported once, so the drain does not wait for it
      for (int cycles = 0; cycles < 3000 && !runs_delivered(runs); cycles++)
        @(posedge core_clk);
      foreach (runs[a]) begin
        missing = 0;
        foreach (runs[a][j])
          if (!book[runs[a][j]].delivered) begin
            fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, run %0d of the sender whose E 0x%04h went on plane 1",
                           name, book[runs[a][j]].source, book[runs[a][j]].sequence_number, a,
                           book[runs[a][0]].sequence_number));
            doom(runs[a][j]);
            missing++;
          end
        if (missing > 0)
          note($sformatf("%s: run %0d (plane 0 waiting %0d fab cycles, E %0d later) lost %0d of 17 packets", name, a,
                         overtake_wait_of(a), OVERTAKE_LATER[a] + overtake_later, missing));
      end
      send_after.delete();
      drain(100);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      check_counters(name);
    endtask

    static function bit runs_delivered(input int runs [$][$]);
      foreach (runs[a, j])
        if (!book[runs[a][j]].delivered)
          return 1'b0;
      return 1'b1;
    endfunction

    // Each lag phase runs at its own core period, whatever the run's, so both periods' failing seeds are
    // judged in either bin. +lag_seed=N runs one phase at N and the run's period in place of the list, and
    // +overtake_seed leaves the list out, so that a search over overtaking seeds shows only its own seed.
    static task lag_phases();
      string name;
      int errors_before;
      int unsigned one_seed;
      int unsigned seed_of_phase;
      real run_period;
      int run_wait;
      int run_later;
      logic [31:0] drops_before;
      run_period = core_period;
      run_wait = overtake_wait;
      run_later = overtake_later;
      one_seed = 0;
      void'($value$plusargs("lag_seed=%d", one_seed));
      for (int k = 0; k < LAG_PHASES && (overtake_seed == 0 || one_seed != 0); k++) begin
        seed_of_phase = one_seed != 0 ? one_seed : LAG_SEED[k];
        name = $sformatf("stall_lag_s%0d", seed_of_phase);
        core_period = one_seed != 0 ? run_period : LAG_PERIOD_PS[k] / 1000.0;
        note($sformatf("%s: the overtaking sender with +overtake_wait=%0d +overtake_later=%0d at %0.3f ns, with +seed=%0d",
                       name, LAG_WAIT, LAG_LATER, core_period, seed_of_phase));
        errors_before = errors;
        overtake_wait = LAG_WAIT;
        overtake_later = LAG_LATER;
        restart(seed_of_phase);
        power_up(1'b1, TIMEOUT_RESET);
        overtake_bursts(name);
        lag_figures(name, 32'd0);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
        if (one_seed != 0)
          break;
      end
      overtake_wait = run_wait;
      overtake_later = run_later;
      core_period = run_period;

      name = $sformatf("stall_lag_lost_s%0d", LOST_LAST_SEED);
      note($sformatf("%s: a last cell lost on plane 1 while its sender goes on on plane 0, with +seed=%0d", name,
                     LOST_LAST_SEED));
      errors_before = errors;
      restart(LOST_LAST_SEED);
      power_up(1'b1, LOST_LAST_TIMEOUT);
      cfg_read(REG_DROP_WINDOW, drops_before);
      lost_last_traffic(name, drops_before);
      lag_figures(name, drops_before);
      note($sformatf("%s: %0d errors", name, errors - errors_before));

      // +early_report_seed=N runs one phase at N and the run's period in place of the list
      one_seed = 0;
      void'($value$plusargs("early_report_seed=%d", one_seed));
      for (int k = 0; k < EARLY_REPORT_PHASES; k++) begin
        seed_of_phase = one_seed != 0 ? one_seed : EARLY_REPORT_SEED[k];
        core_period = one_seed != 0 ? run_period : EARLY_REPORT_PERIOD_PS[k] / 1000.0;
        name = $sformatf("stall_lag_early_report_%0d_s%0d", int'(core_period * 1000.0), seed_of_phase);
        note($sformatf("%s: a report beyond the window older than its expected packet at %0.3f ns, with +seed=%0d",
                       name, core_period, seed_of_phase));
        errors_before = errors;
        restart(seed_of_phase);
        power_up(1'b1, EARLY_REPORT_TIMEOUT);
        cfg_read(REG_DROP_WINDOW, drops_before);
        early_report_traffic(name);
        lag_figures(name, drops_before);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
        if (one_seed != 0)
          break;
      end
      core_period = run_period;
    endtask

    // Both counters count from the phase's power-up, and register accesses before the traffic would move
    // its random draws. Release 2.3's HOLD_FULL counts the cycles in which a plane's head waits for room in
    // its hold. These phases hold a few reports at most, so it must stay at zero, which word 20 also reads
    // in release 2.2.
    static task lag_figures(input string name, input logic [31:0] drops_before);
      logic [31:0] waits;
      $display("FIGURE %s_drop_window %0d", name, 32'(count_read[C_WINDOW]) - drops_before);
      cfg_read(REG_HOLD_FULL, waits);
      $display("FIGURE %s_hold_full %0d", name, waits);
      if (waits != 0)
        fail($sformatf("%s: HOLD_FULL is %0d, expected 0", name, waits));
    endtask

    // Packet E of one source goes on plane 1 as two cells, the last with a bad CRC, so it stays in progress
    // there and every source of plane 1 is marked for resynchronization. Its sender goes on in order on
    // plane 0, every second fab cycle between packets of other sources, from E + 1 to E + 40. Plane 1 carries
    // one-cell packets of its own sources every third fab cycle throughout, so its path always holds cells.
    // The traffic stays within the window limit, so every credit keeps the 10-cycle bound. E + 16 on are
    // beyond the window and must be dropped, each within the limit after its cell; E + 1 to E + 15 leave
    // once E is passed or discarded.
    static task lost_last_traffic(input string name, input logic [31:0] drops_before);
      int last_send [PLANES];
      int ids [$];
      int behind [$];
      int lost;
      int id;
      int source;
      int plane0_next;
      int plane1_next;
      int cycle;
      int last_cycle;
      int expected_drops;
      int missing;
      real first_judged;
      real last_judged;
      real give_up;
      logic [15:0] expected;
      logic [CELL_BITS-1:0] bits;
      logic [31:0] drops;
      source = LOCAL_SOURCES - 1;
      expected = next_seq[source];
      next_seq[source] += 16'(LOST_LAST_AHEAD + 1);
      phase_credits_clear();
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end

      // plane 0: E + 1 and E + 2 ahead of E, the rest once E is sent, other sources in the odd cycles
      lost = new_record({slice, 5'(source)}, expected, 1, 2, rnd_between(1, 32));
      for (int j = 1; j <= LOST_LAST_AHEAD; j++)
        ids.push_back(new_record({slice, 5'(source)}, expected + 16'(j), 0, 1, rnd_between(1, 32)));
      last_cycle = 14 + 2 * (LOST_LAST_AHEAD - 3) + 20;
      plane0_next = 0;
      for (cycle = 1; cycle <= last_cycle; cycle++)
        if (cycle == 4 || cycle == 6) begin
          send_at(0, ids[cycle / 2 - 2], cycle, last_send[0]);
        end else if (cycle >= 14 && cycle % 2 == 0 && (cycle - 14) / 2 + 2 < LOST_LAST_AHEAD) begin
          id = ids[(cycle - 14) / 2 + 2];
          send_after[id] = lost;
          send_at(0, id, cycle, last_send[0]);
        end else if (cycle % 2 == 1) begin
          id = new_record({slice, 5'(plane0_next)}, next_seq[plane0_next]++, 0, 1, rnd_between(1, 32));
          send_at(0, id, cycle, last_send[0]);
          plane0_next = (plane0_next + 1) % 15;
        end

      // plane 1: E's two cells in cycles 11 and 12, other sources every third cycle
      plane1_next = 15;
      for (cycle = 1; cycle <= last_cycle; cycle += 3) begin
        if (cycle == 13) begin
          send_at(1, lost, 11, last_send[1]);
          bits = build_cell(lost, 1);
          bits[39] ^= 1'b1;
          queue[1].push_back('{bits: bits, id: lost, index: 1, gap: 1});
          last_send[1] = 12;
        end
        id = new_record({slice, 5'(plane1_next)}, next_seq[plane1_next]++, 1, 1, rnd_between(1, 32));
        send_at(1, id, cycle, last_send[1]);
        plane1_next = plane1_next == 29 ? 15 : plane1_next + 1;
      end

      // the drops, read while the cells go out
      expected_drops = LOST_LAST_AHEAD - 15;
      first_judged = -1.0;
      last_judged = -1.0;
      give_up = $realtime + last_cycle * fab_period + (2 * timeout_cycles + TIMEOUT_MARGIN) * core_period;
      while (last_judged < 0.0 && $realtime < give_up) begin
        cfg_read(REG_DROP_WINDOW, drops);
        // sending makes a packet complete, and each one beyond the window must then not leave
        for (int j = 15; j < LOST_LAST_AHEAD; j++)
          if (book[ids[j]].sent > 0 && !book[ids[j]].resolved) begin
            doom(ids[j]);
            count_event(C_WINDOW);
          end
        if (drops - drops_before > 32'(expected_drops))
          break;
        if (first_judged < 0.0 && drops != drops_before && book[ids[15]].sent > 0)
          first_judged = ($realtime - book[ids[15]].last_capture) / fab_period;
        if (drops - drops_before == 32'(expected_drops) && book[ids[$]].sent > 0)
          last_judged = ($realtime - book[ids[$]].last_capture) / fab_period;
      end
      wait_sent();
      send_after.delete();
      for (int j = 15; j < LOST_LAST_AHEAD; j++)
        if (!book[ids[j]].resolved) begin
          doom(ids[j]);
          count_event(C_WINDOW);
        end
      $display("FIGURE %s_first_judged_cycles %0.0f", name, first_judged);
      $display("FIGURE %s_last_judged_cycles %0.0f", name, last_judged);
      if (drops - drops_before != 32'(expected_drops))
        fail($sformatf("%s: DROP_WINDOW rose by %0d for %0d reports beyond the window of source 0x%02h", name,
                       drops - drops_before, expected_drops, book[lost].source));
      else if (first_judged < 0.0 || first_judged > LOST_LAST_JUDGED_LIMIT || last_judged > LOST_LAST_JUDGED_LIMIT)
        fail($sformatf("%s: reports beyond the window of source 0x%02h dropped %0.0f and %0.0f fab cycles after the cells of 0x%04h and 0x%04h, limit %0d",
                       name, book[lost].source, first_judged, last_judged, book[ids[15]].sequence_number,
                       book[ids[$]].sequence_number, LOST_LAST_JUDGED_LIMIT));

      // E + 1 to E + 15 wait for E's context timeout, the kill or the release timeout
      for (int j = 0; j < 15; j++)
        behind.push_back(ids[j]);
      while (!all_delivered(behind) && $realtime < book[lost].last_capture
             + (2 * timeout_cycles + TIMEOUT_MARGIN + 200) * core_period)
        core_cycles(10);
      missing = 0;
      foreach (behind[j])
        if (!book[behind[j]].delivered) begin
          if (missing == 0)
            fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, in the window behind the lost 0x%04h", name,
                           book[behind[j]].source, book[behind[j]].sequence_number, expected));
          doom(behind[j]);
          missing++;
        end
      if (missing > 0)
        note($sformatf("%s: %0d of the 15 packets behind the lost one never left", name, missing));
      drain(100);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // Each round stores E + 1 to E + 15 of its source from plane B, then plane A sends the round's count of
    // one-cell packets of other sources back to back and E after them in fab cycle t, while plane B sends
    // E + 16 in t - 1, E + 17 in t + 1 and E + 18 in t + 2. Arrival order judges E + 16 ahead of E, with E's
    // entry empty, and E + 17 and E + 18, which complete within the limit once E is sent, must wait for E.
    // Every count runs with plane A on each plane.
    static task early_report_traffic(input string name);
      int last_send [PLANES];
      int rounds [$][$];
      int leads [$];
      int ids [$];
      int must_leave [$];
      int id;
      int lead;
      int source;
      int others;
      int other;
      int plane_a;
      int plane_b;
      int start;
      int t;
      int missing;
      logic [15:0] expected;
      phase_credits_clear();
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      others = LOCAL_SOURCES - EARLY_REPORT_ROUNDS;
      other = 0;
      start = 1;
      for (int r = 0; r < EARLY_REPORT_ROUNDS; r++) begin
        lead = EARLY_REPORT_LEAD_MIN + r / PLANES;
        source = LOCAL_SOURCES - 1 - r;
        plane_a = r % PLANES;
        plane_b = (r + 1) % PLANES;
        expected = next_seq[source];
        next_seq[source] += 16'd19;
        ids.delete();
        for (int j = 0; j < 19; j++)
          ids.push_back(new_record({slice, 5'(source)}, expected + 16'(j), j == 0 ? plane_a : plane_b, 1,
                                   rnd_between(1, 32)));
        make_optional(ids[16]);
        count_maybe(C_WINDOW);
        count_maybe(C_SKIP);
        rounds.push_back(ids);
        leads.push_back(lead);

        // E + 1 to E + 15 every second cycle, stored well ahead of E
        for (int j = 1; j < 16; j++)
          send_at(plane_b, ids[j], start + 2 * (j - 1), last_send[plane_b]);
        t = start + 48 + lead;

        for (int i = 0; i < lead; i++) begin
          id = new_record({slice, 5'(other)}, next_seq[other]++, plane_a, 1, rnd_between(1, 32));
          send_at(plane_a, id, t - lead + i, last_send[plane_a]);
          other = (other + 1) % others;
        end
        send_at(plane_a, ids[0], t, last_send[plane_a]);
        send_at(plane_b, ids[16], t - 1, last_send[plane_b]);
        send_at(plane_b, ids[17], t + 1, last_send[plane_b]);
        send_at(plane_b, ids[18], t + 2, last_send[plane_b]);
        start = t + 40;
      end
      wait_sent();

      // every packet but E + 16 must leave, the last ones once the timeout passes the gap of E + 16
      foreach (rounds[r, j])
        if (j != 16)
          must_leave.push_back(rounds[r][j]);
      for (int cycles = 0; cycles < 2 * timeout_cycles + TIMEOUT_MARGIN && !all_delivered(must_leave); cycles++)
        @(posedge core_clk);
      foreach (rounds[r]) begin
        missing = 0;
        foreach (rounds[r][j])
          if (j != 16 && !book[rounds[r][j]].delivered) begin
            if (missing == 0)
              fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, E 0x%04h on plane %0d after %0d packets of other sources, E + 16 one cycle ahead of it",
                             name, book[rounds[r][j]].source, book[rounds[r][j]].sequence_number,
                             book[rounds[r][0]].sequence_number, book[rounds[r][0]].plane,
                             leads[r]));
            doom(rounds[r][j]);
            missing++;
          end
        if (missing > 0)
          note($sformatf("%s: round of %0d packets ahead of E lost %0d of the 18 packets that must leave", name,
                         leads[r], missing));
      end
      drain(100);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // Six-cell packets of 28 sources at the full rate of both planes keep the release queue without room
    // while eg_ready stays high, and each of the other 4 sources sends 17 one-cell packets in order on
    // plane 0. Their windows fill behind a head that waits for room, so each turns crowded, and its
    // reports must keep waiting while the egress drains the queue.
    static task release_gap_traffic(input string name);
      int ids [$];
      logic [15:0] first;
      int missing;
      generator_sources = LOCAL_SOURCES - RELEASE_GAP_SENDERS;
      generator_min_cells = release_gap_cells;
      generator_max_cells = release_gap_cells;
      generator_interleave = 8;
      generator_start_pct = 100;
      generator_window = 15;
      generator_backlog = 100000;
      ready_mode = READY_HIGH;
      note($sformatf("%s: %0d-cell packets of %0d sources at full rate, with %0d senders of one-cell packets in order",
                     name, release_gap_cells, generator_sources, RELEASE_GAP_SENDERS));
      // traffic beyond the egress rate has no credit bound, so credits are measured only
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      generator_start = 1'b1;
      #(300.0);
      for (int round = 0; round < RELEASE_GAP_ROUNDS; round++)
        for (int l = generator_sources; l < LOCAL_SOURCES; l++) begin
          first = next_seq[l];
          next_seq[l] += 17;
          for (int j = 0; j < 17; j++) begin
            ids.push_back(new_record({slice, 5'(l)}, first + 16'(j), 0, 1, rnd_between(1, 32)));
            queue[0].push_back('{bits: build_cell(ids[$], 0), id: ids[$], index: 0, gap: 0});
          end
          wait_sent();
          #(60.0);
        end
      generator_start = 1'b0;

      // a lost packet is reported once, so that the drain does not wait for it
      for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
        @(posedge core_clk);
      missing = 0;
      foreach (ids[k])
        if (!book[ids[k]].delivered) begin
          if (missing < 4)
            fail($sformatf("%s: source 0x%02h sequence 0x%04h of an in-order sender never left, with eg_ready high",
                           name, book[ids[k]].source, book[ids[k]].sequence_number));
          doom(ids[k]);
          missing++;
        end
      if (missing > 0)
        fail($sformatf("%s: %0d of the %0d packets of the in-order senders never left", name, missing, ids.size()));
      drain(200);
      credit_bound = CREDIT_LIMIT;
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // Crowded heads on both planes. With eg_ready low the windows of the crowded sources fill to 15 complete
    // packets behind a stored head. Once releases go on, each of them shows one further report, 22 at plane
    // 0's head and then 3 at plane 1's, with 42 packets of the other sources behind plane 1's. Each report
    // waits for at most 6 releases of its source, until no entry 9 or more ahead is complete. While a plane's
    // head is crowded at most one jump goes to the other plane's crowded source before one to its own, so
    // plane 1's source is released at least every second core cycle and each of its reports is taken within
    // 12 core cycles and about 3 of release pipeline, 45 for the three, 31 fab cycles at 678 ps. A cell
    // behind them waits that long at most on top of the 10 of the first regime, so its credit keeps inside
    // the saturating bound of 47. If plane 0's crowded head always wins the jump, plane 1's source is
    // released only in the cycles that take plane 0's reports, each after 6 releases of its own, so plane 1's
    // three reports wait through 18 of plane 0's, about 126 core cycles, and its credits overrun 47.
    static task crowded_jump_traffic(input string name);
      int l;
      int filler_first;
      filler_first = CROWDED_PLANE0 + CROWDED_PLANE1;
      note($sformatf("%s: %0d crowded windows reported at plane 0's head and %0d at plane 1's, %0d packets behind",
                     name, CROWDED_PLANE0, CROWDED_PLANE1, CROWDED_ROUNDS * (LOCAL_SOURCES - filler_first)));
      phase_credits_clear();
      credit_bound = SATURATED_CREDIT_LIMIT;
      ready_mode = READY_LOW;

      // release queue full first, so that every crowded window keeps its expected packet
      for (int k = 0; k < 4; k++)
        for (l = filler_first; l < LOCAL_SOURCES; l++)
          queue_packet(1, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      core_cycles(100);

      // crowded windows
      for (int k = 0; k < 15; k++)
        for (l = 0; l < filler_first; l++)
          queue_packet(l < CROWDED_PLANE0 ? 0 : 1, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      core_cycles(100);

      // further reports once releases go on
      ready_mode = READY_HIGH;
      core_cycles(20);
      for (l = 0; l < filler_first; l++)
        queue_packet(l < CROWDED_PLANE0 ? 0 : 1, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      for (int k = 0; k < CROWDED_ROUNDS; k++)
        for (l = filler_first; l < LOCAL_SOURCES; l++)
          queue_packet(1, {slice, 5'(l)}, next_seq[l]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      drain(200);
      credit_bound = CREDIT_LIMIT;
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // The egress reader follows one discarded packet at a time, and while a released packet waits it takes
    // a discarded one only after three released ones, so a packet released behind discarded ones waits for
    // one chase at most. With eg_ready low a long packet's beats stall at the egress, and plane 1 sends
    // discarded packets of 40 cells, each cut by the next, then a one-cell packet that is released behind
    // them. Once eg_ready rises, its beat must follow the long packet's remaining beats, one chase and the
    // read pipeline.
    static task behind_discards_traffic(input string name);
      int id;
      int probe;
      int stalled;
      int limit;
      int local_source;
      real rise;
      real waited;
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      ready_mode = READY_LOW;
      stalled = new_record({slice, 5'd0}, next_seq[0]++, 0, BEHIND_RELEASE_CELLS, rnd_between(1, 32));
      for (int k = 0; k < BEHIND_RELEASE_CELLS; k++)
        queue[0].push_back('{bits: build_cell(stalled, k), id: stalled, index: k, gap: 0});
      wait_sent();
      core_cycles(100);

      local_source = 1;
      for (int d = 0; d < BEHIND_DISCARDS; d++) begin
        id = new_record({slice, 5'(local_source)}, next_seq[local_source]++, 1, MAX_CELLS, 32);
        for (int k = 0; k < BEHIND_DISCARD_CELLS; k++)
          queue[1].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
      end
      probe = new_record({slice, 5'(local_source)}, next_seq[local_source]++, 1, 1, rnd_between(1, 32));
      queue[1].push_back('{bits: build_cell(probe, 0), id: probe, index: 0, gap: 0});
      wait_sent();
      core_cycles(200);

      rise = $realtime;
      ready_mode = READY_HIGH;
      while (!book[probe].delivered && $realtime < rise + 2000.0 * core_period)
        @(posedge core_clk);
      waited = ($realtime - rise) / core_period;
      limit = BEHIND_RELEASE_CELLS + BEHIND_DISCARD_CELLS + BEHIND_PIPELINE;
      $display("FIGURE %s_probe_cycles %0.0f", name, waited);
      if (waited > limit)
        fail($sformatf("%s: the packet released behind discarded ones left %0.0f core cycles after eg_ready rose, limit %0d",
                       name, waited, limit));
      drain(200);
      credit_bound = CREDIT_LIMIT;
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // With eg_ready low a long packet stalls at the egress, and plane 0 sends discarded packets until the
    // discard queue has no room for the next one's report, which then waits at plane 0's head. Packet E of
    // another source follows on plane 0, whose port then stays idle, and E + 1 to E + 28 go on plane 1.
    // E + 16 to E + 28 are beyond the window while E's report is still on plane 0's path, so they must be
    // held until E has been judged. The hold covers 13 such reports without a wait, so HOLD_FULL stays at
    // zero, and every packet of the source must leave once eg_ready rises.
    static task lag_discard_traffic(input string name);
      int id;
      int stalled;
      int ids [$];
      int discarding;
      int late;
      int beyond;
      logic [31:0] waits;
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      ready_mode = READY_LOW;
      stalled = new_record({slice, 5'd0}, next_seq[0]++, 0, BEHIND_RELEASE_CELLS, rnd_between(1, 32));
      for (int k = 0; k < BEHIND_RELEASE_CELLS; k++)
        queue[0].push_back('{bits: build_cell(stalled, k), id: stalled, index: k, gap: 0});
      wait_sent();
      core_cycles(100);

      discarding = 1;
      for (int d = 0; d < LAG_DISCARDS; d++) begin
        id = new_record({slice, 5'(discarding)}, next_seq[discarding]++, 0, MAX_CELLS, 32);
        for (int k = 0; k < 2; k++)
          queue[0].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
      end
      queue_packet(0, {slice, 5'(discarding)}, next_seq[discarding]++, 1, rnd_between(1, 32), 1'b0);

      late = 2;
      beyond = LAG_BEYOND;
      void'($value$plusargs("lag_beyond=%d", beyond));
      for (int j = 0; j < 16 + beyond; j++)
        ids.push_back(new_record({slice, 5'(late)}, next_seq[late] + 16'(j), j == 0 ? 0 : 1, 1, rnd_between(1, 32)));
      next_seq[late] += 16'(16 + beyond);
      queue[0].push_back('{bits: build_cell(ids[0], 0), id: ids[0], index: 0, gap: 0});
      for (int j = 1; j < 16 + beyond; j++) begin
        if (j >= 3)
          send_after[ids[j]] = ids[0];
        queue[1].push_back('{bits: build_cell(ids[j], 0), id: ids[j], index: 0, gap: 0});
      end
      wait_sent();
      send_after.delete();
      core_cycles(200);
      cfg_read(REG_HOLD_FULL, waits);
      $display("FIGURE %s_hold_full %0d", name, waits);
      if (waits != 0)
        fail($sformatf("%s: HOLD_FULL is %0d with %0d reports beyond the window held on plane 1, expected 0", name,
                       waits, beyond));

      ready_mode = READY_HIGH;
      for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
        @(posedge core_clk);
      foreach (ids[j])
        if (!book[ids[j]].delivered) begin
          fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, sent on plane %0d while E 0x%04h waited on plane 0",
                         name, book[ids[j]].source, book[ids[j]].sequence_number, book[ids[j]].plane,
                         book[ids[0]].sequence_number));
          doom(ids[j]);
        end
      drain(200);
      credit_bound = CREDIT_LIMIT;
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // With eg_ready low a long packet stalls at the egress and plane 0 waits behind a discarded packet's
    // report, as in the lag phases, while an old report sits in plane 1's hold: a packet of source 2 far
    // beyond its window, held behind plane 0's older cells, or, with kill set, the report of a release
    // timeout's kill on plane 1, which has been idle since the killed packet's first cell and so carries
    // that cell's stamp. While the stall lasts, plane 0 takes one more far packet 100 fab cycles after the old
    // stamp and 16 from 540 on. From shortly before eg_ready rises, other sources send on plane 1 and then
    // on both planes. The old report is older than every cell that follows it, so plane 0's hold, which
    // takes the far packets behind it, must drain, and every packet of the other sources must leave.
    static task old_report_traffic(input string name, input bit kill);
      int stalled;
      int id;
      int old_id;
      int near_id;
      int far_ids [$];
      int far_source;
      int killed;
      int generated_first;
      int missing;
      int cycles;
      int stop_most;
      int plane_most;
      bit waiting;
      real old_capture;
      longint near_cycles;
      longint far_cycles [2];
      logic [15:0] expected;
      logic [31:0] waits;
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      ready_mode = READY_LOW;
      far_source = 2;
      killed = 3;

      // a released packet whose beats wait for eg_ready, and for the kill E + 1 of the killed source, so
      // that its release timer starts before E's first cell
      stalled = new_record({slice, 5'd0}, next_seq[0]++, 0, BEHIND_RELEASE_CELLS, rnd_between(1, 32));
      for (int k = 0; k < BEHIND_RELEASE_CELLS; k++)
        queue[0].push_back('{bits: build_cell(stalled, k), id: stalled, index: k, gap: 0});
      expected = next_seq[killed];
      if (kill) begin
        next_seq[killed] += 2;
        queue_packet(0, {slice, 5'(killed)}, expected + 16'd1, 1, rnd_between(1, 32), 1'b0);
      end
      wait_sent();
      core_cycles(100);

      // plane 0 waits behind a discarded packet's report
      for (int d = 0; d < LAG_DISCARDS; d++) begin
        id = new_record({slice, 5'd1}, next_seq[1]++, 0, MAX_CELLS, 32);
        for (int k = 0; k < 2; k++)
          queue[0].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
      end
      queue_packet(0, {slice, 5'd1}, next_seq[1]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      core_cycles(200);

      // the old report's cell on plane 1, which is idle from then on until the stall ends
      if (kill) begin
        old_id = new_record({slice, 5'(killed)}, expected, 1, 2, 32);
        queue[1].push_back('{bits: build_cell(old_id, 0), id: old_id, index: 0, gap: 0});
      end else begin
        old_id = far_packet(1, far_source, 0);
      end
      wait_sent();
      old_capture = book[old_id].last_capture;

      // far packets on plane 0, one within 512 fab cycles of the old stamp and the rest beyond
      while ($realtime < old_capture + (OLD_NEAR_CYCLES - 2) * fab_period)
        @(posedge fab_clk);
      near_id = far_packet(0, far_source, 1);
      wait_sent();
      while ($realtime < old_capture + (OLD_FAR_CYCLES - 2) * fab_period)
        @(posedge fab_clk);
      for (int k = 0; k < OLD_FAR_REPORTS; k++)
        far_ids.push_back(far_packet(0, far_source, 2 + k));
      wait_sent();
      near_cycles = longint'((book[near_id].last_capture - old_capture) / fab_period + 0.5);
      far_cycles[0] = longint'((book[far_ids[0]].last_capture - old_capture) / fab_period + 0.5);
      far_cycles[1] = longint'((book[far_ids[$]].last_capture - old_capture) / fab_period + 0.5);
      note($sformatf("%s: far packets on plane 0 at %0d and at %0d to %0d fab cycles after the old report's cell",
                     name, near_cycles, far_cycles[0], far_cycles[1]));
      if (near_cycles < 1 || near_cycles > 511 || far_cycles[0] < 512 || far_cycles[1] - near_cycles > 511)
        fail($sformatf("%s: far packets sent %0d and %0d to %0d fab cycles after the old report's cell", name,
                       near_cycles, far_cycles[0], far_cycles[1]));

      // the kill comes a release timeout after E + 1, and E's packet is then discarded on plane 1
      if (kill) begin
        while ($realtime < old_capture + (timeout_cycles + 100) * core_period)
          core_cycles(10);
        count_maybe(C_SKIP);
        count_event(C_LOST);
        doom(old_id);
        context_state[1][killed] = S_DROPPING;
        context_seq[1][killed] = expected;
        context_long[1][killed] = 1'b0;
      end
      core_cycles(60);

      // other sources send on plane 1 alone from shortly before the stall ends, so that its path holds
      // cells younger than every far packet while plane 0's drains, then on both planes
      generated_first = next_id;
      generator_first_source = 4;
      generator_sources = LOCAL_SOURCES - 4;
      generator_max_cells = 8;
      generator_plane_mask = 2;
      generator_start = 1'b1;
      core_cycles(100);
      for (int p = 0; p < PLANES; p++) begin
        stop_run[p] = 0;
        stop_worst[p] = 0;
      end
      stop_measure = 1'b1;
      ready_mode = READY_HIGH;
      core_cycles(OLD_TRAFFIC_CYCLES / 2);
      for (int p = 0; p < PLANES; p++)
        gap_pct[p] = 40;
      generator_plane_mask = '1;
      core_cycles(OLD_TRAFFIC_CYCLES / 2);
      generator_start = 1'b0;

      // every packet of the other sources leaves, and the senders' queues empty
      for (cycles = 0; cycles < OLD_DELIVERY_CYCLES; cycles += 10) begin
        waiting = 1'b0;
        for (int p = 0; p < PLANES; p++)
          if (queue[p].size() > 0 || active[p].size() > 0 || send_time[p].size() > 0)
            waiting = 1'b1;
        for (int k = generated_first; k < next_id && !waiting; k++)
          if (book[k].must && !book[k].delivered)
            waiting = 1'b1;
        if (!waiting)
          break;
        core_cycles(10);
      end
      stop_measure = 1'b0;
      cfg_read(REG_HOLD_FULL, waits);
      stop_most = 0;
      plane_most = 0;
      for (int p = 0; p < PLANES; p++) begin
        $display("FIGURE %s_plane%0d_stop_cycles %0d", name, p, stop_worst[p]);
        if (stop_worst[p] > stop_most) begin
          stop_most = stop_worst[p];
          plane_most = p;
        end
      end
      $display("FIGURE %s_hold_full %0d", name, waits);
      if (waiting) begin
        missing = 0;
        for (int k = generated_first; k < next_id; k++)
          if (book[k].must && !book[k].delivered) begin
            if (missing == 0)
              fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, %0d core cycles after the traffic ended", name,
                             book[k].source, book[k].sequence_number, OLD_DELIVERY_CYCLES));
            missing++;
          end
        fail($sformatf("%s: %0d packets never left, plane %0d returned no credit for %0d fab cycles with %0d cells out, HOLD_FULL %0d",
                       name, missing, plane_most, stop_most, send_time[plane_most].size(), waits));
        // the planes have stopped, so the phase ends here and the next one starts from a restart
        for (int p = 0; p < PLANES; p++) begin
          queue[p].delete();
          active[p].delete();
        end
        foreach (book[k])
          if (!book[k].delivered)
            doom(k);
        bench_defaults();
        return;
      end
      if (stop_most > OLD_STOP_LIMIT)
        fail($sformatf("%s: plane %0d returned no credit for %0d fab cycles after eg_ready rose, limit %0d", name,
                       plane_most, stop_most, OLD_STOP_LIMIT));
      drain(200);
      bench_defaults();
      credit_bound = CREDIT_LIMIT;
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // The lag behind a discarded packet's report, repeated with a source of its own in each round and no
    // reset between rounds. Each round holds its source's LAG_BEYOND reports beyond the window on plane 1
    // until eg_ready rises, so over the rounds that hold takes more reports than it has entries. A last
    // round holds as many far packets there until they are stale, so that the hold's count of stale
    // entries runs past its last entry as well.
    static task lag_rounds_traffic(input string name);
      int ids [$];
      int far_ids [$];
      int late;
      int missing;
      logic [31:0] drops_before;
      logic [31:0] drops_rounds;
      logic [31:0] drops;
      logic [31:0] waits;
      cfg_read(REG_DROP_WINDOW, drops_before);
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      missing = 0;
      for (int round = 0; round < LAG_ROUNDS; round++) begin
        stall_behind_discard();
        late = 2 + round;
        ids.delete();
        for (int j = 0; j < 16 + LAG_BEYOND; j++)
          ids.push_back(new_record({slice, 5'(late)}, next_seq[late] + 16'(j), j == 0 ? 0 : 1, 1, rnd_between(1, 32)));
        next_seq[late] += 16'(16 + LAG_BEYOND);
        queue[0].push_back('{bits: build_cell(ids[0], 0), id: ids[0], index: 0, gap: 0});
        for (int j = 1; j < 16 + LAG_BEYOND; j++) begin
          if (j >= 3)
            send_after[ids[j]] = ids[0];
          queue[1].push_back('{bits: build_cell(ids[j], 0), id: ids[j], index: 0, gap: 0});
        end
        wait_sent();
        send_after.delete();
        core_cycles(200);

        ready_mode = READY_HIGH;
        for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
          @(posedge core_clk);
        foreach (ids[j])
          if (!book[ids[j]].delivered) begin
            if (missing < 4)
              fail($sformatf("%s: source 0x%02h sequence 0x%04h never left in round %0d, sent on plane %0d while E 0x%04h waited on plane 0",
                             name, book[ids[j]].source, book[ids[j]].sequence_number, round, book[ids[j]].plane,
                             book[ids[0]].sequence_number));
            doom(ids[j]);
            missing++;
          end
        drain(200);
      end
      cfg_read(REG_DROP_WINDOW, drops_rounds);

      // The far packets wait in the hold behind plane 0's older report until they are stale, and most of
      // them until eg_ready rises, because each one that leaves is discarded and the discard queue is full.
      // The hold meanwhile counts them stale from its head, past its last entry.
      stall_behind_discard();
      wait_sent();
      core_cycles(200);
      for (int k = 0; k < LAG_BEYOND; k++)
        far_ids.push_back(far_packet(1, 2 + LAG_ROUNDS, k));
      wait_sent();
      while ($realtime < book[far_ids[0]].last_capture + LAG_STALE_CYCLES * fab_period)
        @(posedge fab_clk);
      ready_mode = READY_HIGH;
      drain(200);

      // the counters from the phase's power-up
      cfg_read(REG_DROP_WINDOW, drops);
      cfg_read(REG_HOLD_FULL, waits);
      $display("FIGURE %s_drop_window %0d", name, drops_rounds - drops_before);
      $display("FIGURE %s_far_drop_window %0d", name, drops - drops_rounds);
      $display("FIGURE %s_hold_full %0d", name, waits);
      $display("FIGURE %s_lost_packets %0d", name, missing);
      if (drops_rounds != drops_before)
        fail($sformatf("%s: DROP_WINDOW rose by %0d in the rounds, expected 0", name, drops_rounds - drops_before));
      if (drops - drops_rounds != LAG_BEYOND)
        fail($sformatf("%s: DROP_WINDOW rose by %0d for %0d far packets", name, drops - drops_rounds, LAG_BEYOND));
      if (waits != 0)
        fail($sformatf("%s: HOLD_FULL is %0d with %0d reports held on plane 1 in each round, expected 0", name,
                       waits, LAG_BEYOND));
      credit_bound = CREDIT_LIMIT;
      plane_credit_figures(name);
      check_counters(name);
    endtask

    // With eg_ready low a released packet stalls at the egress, and plane 0 sends discarded packets until
    // the next one's report waits at its head for room in the discard queue.
    static task stall_behind_discard();
      int id;
      int stalled;
      ready_mode = READY_LOW;
      stalled = new_record({slice, 5'd0}, next_seq[0]++, 0, BEHIND_RELEASE_CELLS, rnd_between(1, 32));
      for (int k = 0; k < BEHIND_RELEASE_CELLS; k++)
        queue[0].push_back('{bits: build_cell(stalled, k), id: stalled, index: k, gap: 0});
      wait_sent();
      core_cycles(100);

      for (int d = 0; d < LAG_DISCARDS; d++) begin
        id = new_record({slice, 5'd1}, next_seq[1]++, 0, MAX_CELLS, 32);
        for (int k = 0; k < 2; k++)
          queue[0].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
      end
      queue_packet(0, {slice, 5'd1}, next_seq[1]++, 1, rnd_between(1, 32), 1'b0);
    endtask

    // a one-cell packet 100 or more sequences beyond its source's window, which is dropped once judged
    static function int far_packet(input int plane, input int local_source, input int offset);
      int id;
      id = new_record({slice, 5'(local_source)}, next_seq[local_source] + 16'(100 + offset), plane, 1,
                      rnd_between(1, 32));
      make_optional(id);
      count_maybe(C_WINDOW);
      queue[plane].push_back('{bits: build_cell(id, 0), id: id, index: 0, gap: 0});
      return id;
    endfunction

    static function bit all_delivered(input int ids [$]);
      foreach (ids[k])
        if (!book[ids[k]].delivered)
          return 1'b0;
      return 1'b1;
    endfunction

    // The discard traffic at each length of the list, or at +discard_cells alone, each from a restart. At
    // three planes or more the lag rounds behind a discarded packet's report follow the list.
    static task discard_phases();
      string name;
      int errors_before;
      int cells;
      if (!$test$plusargs("deadline_ns="))
        deadline_ns += DISCARD_PHASES * DISCARD_PHASE_DEADLINE_NS + (PLANES > 2 ? LAG_PHASE_DEADLINE_NS : 0.0);
      for (int k = 0; k < DISCARD_PHASES; k++) begin
        cells = discard_cells != 0 ? discard_cells : DISCARD_CELLS[k];
        name = $sformatf("stall_discard_k%0d%s", cells, discard_seed == DISCARD_SEED ? "" : $sformatf("_s%0d", discard_seed));
        note($sformatf("%s: packets cut after %0d cells and discarded on every plane but 0, with +seed=%0d", name,
                       cells, discard_seed));
        errors_before = errors;
        restart(discard_seed);
        power_up(1'b1, TIMEOUT_RESET);
        discard_traffic(name, cells);
        note($sformatf("%s: %0d errors", name, errors - errors_before));
        if (discard_cells != 0)
          break;
      end
      if (PLANES == 2 || discard_cells != 0)
        return;

      name = $sformatf("stall_lag_rounds_s%0d", BEHIND_SEED);
      note($sformatf("%s: %0d rounds of an expected packet on plane 0 behind a discarded packet's report and one of far packets, with +seed=%0d",
                     name, LAG_ROUNDS, BEHIND_SEED));
      errors_before = errors;
      restart(BEHIND_SEED);
      power_up(1'b1, TIMEOUT_RESET);
      lag_rounds_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
    endtask

    // Every plane but 0 sends packets of one source each, cut after the given cells by the first cell of
    // the next sequence, at its full rate. Each cut packet is discarded at ingress and chased without
    // beats. Plane 0 sends the release gap phase's one-cell packets in order with eg_ready high, whose
    // windows fill and turn crowded while the release queue is without room.
    static task discard_traffic(input string name, input int cells);
      int ids [$];
      logic [15:0] first;
      int missing;
      real discard_end;
      string planes;
      string line;
      planes = PLANES == 2 ? "plane 1" : $sformatf("planes 1 to %0d", PLANES - 1);

      // One plane's discards come slower than the egress chases them, so at two planes plane 0 discards
      // as well during the lead, which fills the queues as two planes' discards do. Its in-order senders
      // start once it has every credit back.
      ready_mode = READY_HIGH;
      credit_bound = 0;
      discard_end = $realtime + DISCARD_NS;
      fork
        feed_discards(1, PLANES - 1, cells, discard_end);
      join_none
      if (PLANES == 2)
        fork
          feed_discards(0, 0, cells, $realtime + DISCARD_LEAD_NS);
        join_none
      #(DISCARD_LEAD_NS);
      while (queue[0].size() > 0 || send_time[0].size() > 0)
        @(posedge fab_clk);
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      for (int p = 0; p < PLANES; p++) begin
        stop_run[p] = 0;
        stop_worst[p] = 0;
      end
      stop_measure = 1'b1;

      // in-order senders
      for (int round = 0; round < RELEASE_GAP_ROUNDS; round++)
        for (int l = LOCAL_SOURCES - RELEASE_GAP_SENDERS; l < LOCAL_SOURCES; l++) begin
          first = next_seq[l];
          next_seq[l] += 17;
          for (int j = 0; j < 17; j++) begin
            ids.push_back(new_record({slice, 5'(l)}, first + 16'(j), 0, 1, rnd_between(1, 32)));
            if (cells >= DISCARD_LAPSE_CELLS) begin
              make_optional(ids[$]);
              count_maybe(C_WINDOW);
              count_maybe(C_SKIP);
            end
            queue[0].push_back('{bits: build_cell(ids[$], 0), id: ids[$], index: 0, gap: 0});
          end
          while (queue[0].size() > 0)
            @(posedge fab_clk);
          #(60.0);
        end

      // a last one-cell packet of each discarding source ends its last cut one
      while ($realtime < discard_end)
        @(posedge fab_clk);
      wait_sent();
      for (int p = PLANES == 2 ? 0 : 1; p < PLANES; p++)
        queue_packet(p, {slice, 5'(discard_source(p))}, next_seq[discard_source(p)]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();

      // a lost packet is reported once, so that the drain does not wait for it
      for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
        @(posedge core_clk);
      missing = 0;
      foreach (ids[k])
        if (!book[ids[k]].delivered) begin
          if (cells < DISCARD_LAPSE_CELLS && missing < 4)
            fail($sformatf("%s: source 0x%02h sequence 0x%04h of an in-order sender never left, with eg_ready high",
                           name, book[ids[k]].source, book[ids[k]].sequence_number));
          doom(ids[k]);
          missing++;
        end
      if (missing > 0 && cells < DISCARD_LAPSE_CELLS)
        fail($sformatf("%s: %0d of the %0d packets of the in-order senders never left", name, missing, ids.size()));
      drain(200);
      stop_measure = 1'b0;
      credit_bound = CREDIT_LIMIT;

      // figures, then plane 0's stop against its limit
      line = $sformatf("%s: %0d of %0d in-order packets lost", name, missing, ids.size());
      for (int p = 0; p < PLANES; p++) begin
        $display("FIGURE %s_plane%0d_stop_cycles %0d", name, p, stop_worst[p]);
        $display("FIGURE %s_plane%0d_credit_cycles %0d", name, p, credit_plane_worst[p]);
        line = $sformatf("%s, plane %0d stopped %0d and worst credit %0d fab cycles", line, p, stop_worst[p],
                         credit_plane_worst[p]);
      end
      $display("FIGURE %s_lost_packets %0d", name, missing);
      note(line);
      if (stop_worst[0] > DISCARD_STOP_LIMIT)
        fail($sformatf("%s: plane 0 stopped %0d fab cycles beside the discards of %s, limit %0d", name, stop_worst[0],
                       planes, DISCARD_STOP_LIMIT));
      check_counters(name);
    endtask

    // the cells of a new cut packet join each discarding plane's queue before it runs dry
    static task feed_discards(input int first_plane, input int last_plane, input int cells, input real discard_end);
      int id;
      int l;
      while ($realtime < discard_end) begin
        for (int p = first_plane; p <= last_plane; p++)
          if (queue[p].size() <= cells) begin
            l = discard_source(p);
            id = new_record({slice, 5'(l)}, next_seq[l]++, p, MAX_CELLS, 32);
            for (int k = 0; k < cells; k++)
              queue[p].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
          end
        @(posedge fab_clk);
      end
    endtask

    // each plane discards packets of its own source
    static function int discard_source(input int plane);
      return (plane + PLANES - 1) % PLANES;
    endfunction

    // The tie phases at each number of planes from two to PLANES, each seed from a restart. +tie_seed=N
    // runs them at that seed alone.
    static task tie_phases();
      string name;
      int errors_before;
      int unsigned one_seed;
      int unsigned seed_of_phase;
      one_seed = 0;
      void'($value$plusargs("tie_seed=%d", one_seed));
      for (int k = 0; k < TIE_SEEDS; k++) begin
        seed_of_phase = one_seed != 0 ? one_seed : TIE_SEED[k];
        for (int used = 2; used <= PLANES; used++) begin
          name = $sformatf("stall_tie_p%0d_s%0d", used, seed_of_phase);
          note($sformatf("%s: one source on %0d planes at once, with +seed=%0d", name, used, seed_of_phase));
          errors_before = errors;
          restart(seed_of_phase);
          power_up(1'b1, TIMEOUT_RESET);
          tie_traffic(name, used);
          note($sformatf("%s: %0d errors", name, errors - errors_before));
        end
        if (one_seed != 0)
          break;
      end
    endtask

    // One synchronized source sends its packets E, E + 1 and so on, one cell each, on the given number of
    // planes in the same fab cycle, E on the first of them. Each round has a burst of such fab cycles and
    // then a pause. The planes and their order are drawn from the seed, so the tie turn may start at a
    // plane that the source does not use.
    static task tie_traffic(input string name, input int used);
      int planes [PLANES];
      int last_send [PLANES];
      int ids [$];
      int swap;
      int pick;
      int plane;
      int l;
      int start;
      string order;
      for (int p = 0; p < PLANES; p++)
        planes[p] = p;
      for (int p = PLANES - 1; p > 0; p--) begin
        pick = rnd(p + 1);
        swap = planes[p];
        planes[p] = planes[pick];
        planes[pick] = swap;
      end
      l = rnd(LOCAL_SOURCES);
      order = $sformatf("%0d", planes[0]);
      for (int j = 1; j < used; j++)
        order = $sformatf("%s, %0d", order, planes[j]);
      note($sformatf("%s: source 0x%02h from 0x%04h on planes %s, %0d rounds", name, {slice, 5'(l)}, next_seq[l],
                     order, TIE_ROUNDS));

      // one source's reports meet at every head, so credits are measured only
      ready_mode = READY_HIGH;
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      // The cells are queued here rather than by send_at, because in this loop the simulator passed send_at
      // the previous plane's last send in place of this plane's.
      start = 1;
      for (int round = 0; round < TIE_ROUNDS; round++) begin
        for (int i = 0; i < TIE_BURST; i++)
          for (int j = 0; j < used; j++) begin
            plane = planes[j];
            ids.push_back(new_record({slice, 5'(l)}, next_seq[l]++, plane, 1, rnd_between(1, 32)));
            queue[plane].push_back('{bits: build_cell(ids[$], 0), id: ids[$], index: 0,
                                     gap: start + i - last_send[plane]});
            last_send[plane] = start + i;
          end
        start += TIE_BURST + rnd_between(TIE_PAUSE_MIN, TIE_PAUSE_MAX);
      end
      wait_sent();

      // a lost packet is reported once, so that the drain does not wait for it
      for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
        @(posedge core_clk);
      foreach (ids[k])
        if (!book[ids[k]].delivered) begin
          fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, sent on plane %0d", name,
                         book[ids[k]].source, book[ids[k]].sequence_number, book[ids[k]].plane));
          doom(ids[k]);
        end
      drain(200);
      credit_bound = CREDIT_LIMIT;
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      check_counters(name);
    endtask

    static task tie_rate_phase(input int unsigned seed);
      string name;
      int errors_before;
      name = $sformatf("stall_tie_rate_s%0d", seed);
      note($sformatf("%s: one source alternating between planes 0 and 1 within the window limit, with +seed=%0d",
                     name, seed));
      errors_before = errors;
      restart(seed);
      power_up(1'b1, TIMEOUT_RESET);
      tie_rate_traffic(name, TIE_RATE_CYCLES, 1'b0);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
    endtask

    // same-cycle pairs
    static task tie_pairs_phase(input int unsigned seed);
      string name;
      int errors_before;
      name = $sformatf("stall_tie_pairs_s%0d", seed);
      note($sformatf("%s: one source's pairs on two planes within the window limit, E on either, with +seed=%0d",
                     name, seed));
      errors_before = errors;
      restart(seed);
      power_up(1'b1, TIMEOUT_RESET);
      tie_rate_traffic(name, TIE_PAIRS_CYCLES, 1'b1);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
    endtask

    // One source sends E on plane 0 and E + 1 on plane 1 in the same fab cycle, in two fab cycles of every
    // three, all one-cell packets in order. That is 0.86 cells per core cycle at 645 ps and 0.90 at 678 ps,
    // none ahead of its sequence at the ports, so the traffic is within the window limit. Both heads then
    // show the source's reports in most cycles, and the reorder manager must take one every core cycle, the
    // planes in turn, for every credit to come back within 10 fab cycles. With pairs set, the two planes and
    // the plane of E in each pair are drawn from the seed, so that either head may show E + 1 before E.
    static task tie_rate_traffic(input string name, input int cycles, input bit pairs);
      int planes [2];
      int last_send [PLANES];
      int ids [$];
      int l;
      int first;
      int plane;
      int cells;
      int ahead;
      l = rnd(LOCAL_SOURCES);
      planes = '{0, 1};
      if (pairs) begin
        planes[0] = rnd(PLANES);
        planes[1] = (planes[0] + 1 + rnd(PLANES - 1)) % PLANES;
      end
      note($sformatf("%s: source 0x%02h from 0x%04h on planes %0d and %0d, %0d fab cycles", name, {slice, 5'(l)},
                     next_seq[l], planes[0], planes[1], cycles));
      ready_mode = READY_HIGH;
      phase_credits_clear();
      credit_bound = CREDIT_LIMIT;
      burst_cells.delete();
      burst_stored.delete();
      burst_record = 1'b1;
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      for (int i = 1; i <= cycles; i++)
        if (i % 3 != 0) begin
          first = pairs ? rnd(2) : 0;
          for (int j = 0; j < 2; j++) begin
            plane = planes[j ^ first];
            ids.push_back(new_record({slice, 5'(l)}, next_seq[l]++, plane, 1, rnd_between(1, 32)));
            if (!pairs) begin
              queue[plane].push_back('{bits: build_cell(ids[$], 0), id: ids[$], index: 0, gap: i - last_send[plane]});
              last_send[plane] = i;
            end
          end
        end
      if (pairs)
        send_pairs(ids);
      wait_sent();
      burst_record = 1'b0;
      deliver_all(name, ids);
      cells = window_peak(burst_cells);
      ahead = 0;
      for (int k = 1; k < ids.size(); k++)
        if (book[ids[k]].last_capture < book[ids[k - 1]].last_capture)
          ahead++;
      $display("FIGURE %s_peak_cells %0d", name, cells);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      if (cells > 32)
        fail($sformatf("%s: %0d cells in 32 core cycles, beyond the traffic meant", name, cells));

      // after a late credit, which has failed the phase already, E + 1 may go ahead of E
      if (ahead > 0 && credit_phase_worst <= CREDIT_LIMIT)
        fail($sformatf("%s: %0d packets sent ahead of their sequence, beyond the traffic meant", name, ahead));
      else if (ahead > 0)
        note($sformatf("%s: %0d packets sent ahead of their sequence behind the late credits", name, ahead));
      check_counters(name);
    endtask

    // Both packets of a pair go in the same fab cycle, two cycles of every three, and a pair waits while
    // either plane holds no credit. Each pair is queued at the falling edge before its cycle, where both
    // credit counts stand as the sender will see them.
    static task send_pairs(input int ids [$]);
      int slot;
      slot = 1;
      for (int k = 0; k < ids.size(); ) begin
        @(negedge fab_clk);
        if (slot % 3 == 0) begin
          slot++;
        end else if (credits[book[ids[k]].plane] > 0 && credits[book[ids[k + 1]].plane] > 0) begin
          for (int j = 0; j < 2; j++)
            queue[book[ids[k + j]].plane].push_back('{bits: build_cell(ids[k + j], 0), id: ids[k + j], index: 0, gap: 0});
          k += 2;
          slot++;
        end
      end
    endtask

    // every packet of a phase must leave, and one that did not is reported once, so that the drain does not
    // wait for it
    static task deliver_all(input string name, input int ids [$]);
      for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
        @(posedge core_clk);
      foreach (ids[k])
        if (!book[ids[k]].delivered) begin
          fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, sent on plane %0d", name,
                         book[ids[k]].source, book[ids[k]].sequence_number, book[ids[k]].plane));
          doom(ids[k]);
        end
      drain(200);
    endtask

    // uneven planes
    static task uneven_phase(input int unsigned seed, input real period);
      string name;
      int errors_before;
      real run_period;
      run_period = core_period;
      core_period = period;
      name = $sformatf("stall_uneven_s%0d", seed);
      note($sformatf("%s: in-order one-cell packets on one plane at the full rate and on another at a third to a fifth of it at %0.3f ns, with +seed=%0d",
                     name, core_period, seed));
      errors_before = errors;
      restart(seed);
      power_up(1'b1, TIMEOUT_RESET);
      uneven_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
      core_period = run_period;
    endtask

    // Each source sends one-cell packets in order on one plane only. The fast plane carries a cell in every
    // fab cycle from its 4 to 16 sources in turn, and the slow plane one every 3 to 5 fab cycles from 2 to 8
    // other sources. No packet is ahead of its sequence and the cells stay below one a core cycle, so the
    // traffic is within the window limit. The fast plane's writes can still fall in step with the egress
    // chase's reads of their bank.
    static task uneven_traffic(input string name);
      int order [LOCAL_SOURCES];
      int last_send [PLANES];
      int ids [$];
      int fast;
      int slow;
      int fast_sources;
      int slow_sources;
      int spacing;
      int pick;
      int swap;
      int l;
      int cells;
      for (int j = 0; j < LOCAL_SOURCES; j++)
        order[j] = j;
      for (int j = LOCAL_SOURCES - 1; j > 0; j--) begin
        pick = rnd(j + 1);
        swap = order[j];
        order[j] = order[pick];
        order[pick] = swap;
      end
      fast = rnd(PLANES);
      slow = (fast + 1 + rnd(PLANES - 1)) % PLANES;
      fast_sources = rnd_between(4, 16);
      slow_sources = rnd_between(2, 8);
      spacing = rnd_between(3, 5);
      note($sformatf("%s: %0d sources on plane %0d in every fab cycle, %0d on plane %0d every %0d fab cycles, %0d fab cycles",
                     name, fast_sources, fast, slow_sources, slow, spacing, UNEVEN_CYCLES));
      ready_mode = READY_HIGH;
      phase_credits_clear();
      credit_bound = CREDIT_LIMIT;
      burst_cells.delete();
      burst_stored.delete();
      burst_record = 1'b1;
      @(posedge fab_clk);
      for (int p = 0; p < PLANES; p++) begin
        last_send[p] = 0;
        since_send[p] = 0;
      end
      for (int i = 1; i <= UNEVEN_CYCLES; i++) begin
        l = order[(i - 1) % fast_sources];
        ids.push_back(new_record({slice, 5'(l)}, next_seq[l]++, fast, 1, rnd_between(1, 32)));
        queue[fast].push_back('{bits: build_cell(ids[$], 0), id: ids[$], index: 0, gap: i - last_send[fast]});
        last_send[fast] = i;
        if (i % spacing == 0) begin
          l = order[fast_sources + (i / spacing - 1) % slow_sources];
          ids.push_back(new_record({slice, 5'(l)}, next_seq[l]++, slow, 1, rnd_between(1, 32)));
          queue[slow].push_back('{bits: build_cell(ids[$], 0), id: ids[$], index: 0, gap: i - last_send[slow]});
          last_send[slow] = i;
        end
      end
      wait_sent();
      burst_record = 1'b0;
      deliver_all(name, ids);
      cells = window_peak(burst_cells);
      $display("FIGURE %s_peak_cells %0d", name, cells);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      if (cells > 32)
        fail($sformatf("%s: %0d cells in 32 core cycles, beyond the traffic meant", name, cells));
      check_counters(name);
    endtask

    // long packets
    static task long_phase(input int unsigned seed);
      string name;
      int errors_before;
      name = $sformatf("stall_long_s%0d", seed);
      note($sformatf("%s: packets of %0d to %0d cells on %0d planes at the rate of their credits, with +seed=%0d", name,
                     LONG_MIN_CELLS, LONG_MAX_CELLS, PLANES, seed));
      errors_before = errors;
      restart(seed);
      power_up(1'b1, TIMEOUT_RESET);
      long_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
    endtask

    static bit long_on = 1'b0;
    static bit long_stopping = 1'b0;
    static int long_ahead = LONG_AHEAD_MAX;
    static int long_plane [LOCAL_SOURCES];
    static int long_cells [LOCAL_SOURCES];
    static int long_open [LOCAL_SOURCES][$];
    static int long_ids [$];

    // Every source's next packet has its plane and length drawn ahead, and a plane with a credit and fewer
    // than LONG_INTERLEAVE packets in progress starts one of a source whose next packet is drawn for it. The
    // packet's sequence may lie at most the phase's limit beyond the source's oldest packet not yet sent whole.
    // Each cell comes from a packet in progress on its plane, drawn at random, so the planes' packets are
    // interleaved cell by cell. Packets of three cells or more keep the traffic within the window limit, and
    // the buffer limit keeps FREE_SLOTS above RESERVE, which the phase reads throughout.
    static task long_traffic(input string name);
      logic [31:0] data;
      real traffic_end;
      int free_least;
      int cycles;
      long_ahead = rnd_between(LONG_AHEAD_MIN, LONG_AHEAD_MAX);
      for (int l = 0; l < LOCAL_SOURCES; l++) begin
        long_plane[l] = rnd(PLANES);
        long_cells[l] = rnd_between(LONG_MIN_CELLS, LONG_MAX_CELLS);
        long_open[l].delete();
      end
      long_ids.delete();
      note($sformatf("%s: at most %0d sequences ahead, %0d packets interleaved on a plane, buffer limit %0d cells with %0d now, %0d fab cycles",
                     name, long_ahead, LONG_INTERLEAVE, LONG_BUFFER_LIMIT, long_committed(), LONG_CYCLES));
      ready_mode = READY_HIGH;
      phase_credits_clear();
      credit_bound = CREDIT_LIMIT;
      long_stopping = 1'b0;
      long_on = 1'b1;
      free_least = SLOTS_IDLE;
      traffic_end = $realtime + LONG_CYCLES * fab_period;
      while ($realtime < traffic_end) begin
        cfg_read(REG_STATUS, data);
        if (int'(data[26:16]) < free_least)
          free_least = int'(data[26:16]);
      end

      // the packets begun go out whole
      long_stopping = 1'b1;
      for (cycles = 0; cycles < 4000 && long_busy(); cycles++)
        @(posedge fab_clk);
      if (long_busy())
        fail($sformatf("%s: the packets begun were not sent whole", name));
      long_on = 1'b0;
      deliver_all(name, long_ids);
      $display("FIGURE %s_packets %0d", name, long_ids.size());
      $display("FIGURE %s_free_slots %0d", name, free_least);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      if (free_least < 256)
        fail($sformatf("%s: FREE_SLOTS fell to %0d, below RESERVE, beyond the traffic meant", name, free_least));
      check_counters(name);
    endtask

    static function bit long_busy();
      for (int p = 0; p < PLANES; p++)
        if (active[p].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // cells sent and not yet delivered, and those still to come of every packet begun
    static function int long_committed();
      int cells;
      cells = int'(outstanding + discard_held);
      for (int p = 0; p < PLANES; p++)
        foreach (active[p][k])
          cells += book[active[p][k]].cells - book[active[p][k]].sent;
      return cells;
    endfunction

    static function void long_start(input int plane);
      logic [15:0] distance;
      int offset;
      int l;
      int id;
      if (long_stopping || active[plane].size() >= LONG_INTERLEAVE || long_committed() >= LONG_BUFFER_LIMIT)
        return;
      offset = rnd(LOCAL_SOURCES);
      for (int k = 0; k < LOCAL_SOURCES; k++) begin
        l = (offset + k) % LOCAL_SOURCES;
        if (context_busy[plane][l] || long_plane[l] != plane)
          continue;
        while (long_open[l].size() > 0 && book[long_open[l][0]].sent == book[long_open[l][0]].cells)
          void'(long_open[l].pop_front());
        distance = long_open[l].size() > 0 ? next_seq[l] - book[long_open[l][0]].sequence_number : 16'd0;
        if (int'(distance) > long_ahead)
          continue;
        id = new_record({slice, 5'(l)}, next_seq[l], plane, long_cells[l], rnd_between(1, 32));
        next_seq[l]++;
        long_open[l].push_back(id);
        long_ids.push_back(id);
        context_busy[plane][l] = 1'b1;
        active[plane].push_back(id);
        long_plane[l] = rnd(PLANES);
        long_cells[l] = rnd_between(LONG_MIN_CELLS, LONG_MAX_CELLS);
        return;
      end
    endfunction

    static function bit long_cell(input int plane, output cell_t item);
      int k;
      int id;
      long_start(plane);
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
      return 1'b1;
    endfunction

    // pairs in rounds
    static task pairs_rounds_phase(input int unsigned seed);
      string name;
      int errors_before;
      name = $sformatf("stall_pairs_rounds_s%0d", seed);
      note($sformatf("%s: one source's pairs on two planes, E on either, in %0d rounds of %0d fab cycles, with +seed=%0d",
                     name, PAIRS_ROUNDS, TIE_PAIRS_CYCLES, seed));
      errors_before = errors;
      restart(seed);
      power_up(1'b1, TIMEOUT_RESET);
      pairs_rounds_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
    endtask

    // The pairs phase's traffic from one source, again after each quiet point, so that the credit bound is
    // held over three times as many pairs at fresh phases of the two clocks.
    static task pairs_rounds_traffic(input string name);
      int planes [2];
      int ids [$];
      int round_ids [$];
      int l;
      int first;
      int cells;
      int peak;
      int ahead;
      l = rnd(LOCAL_SOURCES);
      ready_mode = READY_HIGH;
      phase_credits_clear();
      credit_bound = CREDIT_LIMIT;
      peak = 0;
      ahead = 0;
      for (int round = 0; round < PAIRS_ROUNDS; round++) begin
        planes[0] = rnd(PLANES);
        planes[1] = (planes[0] + 1 + rnd(PLANES - 1)) % PLANES;
        note($sformatf("%s: round %0d, source 0x%02h from 0x%04h on planes %0d and %0d", name, round,
                       {slice, 5'(l)}, next_seq[l], planes[0], planes[1]));
        burst_cells.delete();
        burst_stored.delete();
        burst_record = 1'b1;
        round_ids.delete();
        for (int i = 1; i <= TIE_PAIRS_CYCLES; i++)
          if (i % 3 != 0) begin
            first = rnd(2);
            for (int j = 0; j < 2; j++)
              round_ids.push_back(new_record({slice, 5'(l)}, next_seq[l]++, planes[j ^ first], 1, rnd_between(1, 32)));
          end
        @(posedge fab_clk);
        send_pairs(round_ids);
        wait_sent();
        burst_record = 1'b0;
        deliver_all(name, round_ids);
        cells = window_peak(burst_cells);
        if (cells > peak)
          peak = cells;
        for (int k = 1; k < round_ids.size(); k++)
          if (book[round_ids[k]].last_capture < book[round_ids[k - 1]].last_capture)
            ahead++;
        note($sformatf("%s: round %0d, worst credit so far %0d fab cycles", name, round, credit_phase_worst));
        foreach (round_ids[k])
          ids.push_back(round_ids[k]);
        repeat (rnd_between(1, PAIRS_QUIET_MAX)) @(posedge fab_clk);
      end
      $display("FIGURE %s_packets %0d", name, ids.size());
      $display("FIGURE %s_peak_cells %0d", name, peak);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      if (peak > 32)
        fail($sformatf("%s: %0d cells in 32 core cycles, beyond the traffic meant", name, peak));

      // after a late credit, which has failed the phase already, E + 1 may go ahead of E
      if (ahead > 0 && credit_phase_worst <= CREDIT_LIMIT)
        fail($sformatf("%s: %0d packets sent ahead of their sequence, beyond the traffic meant", name, ahead));
      else if (ahead > 0)
        note($sformatf("%s: %0d packets sent ahead of their sequence behind the late credits", name, ahead));
      check_counters(name);
    endtask

    // long packets interleaved
    static task long_interleave_phase(input int unsigned seed, input real period);
      string name;
      int errors_before;
      real run_period;
      run_period = core_period;
      core_period = period;
      name = $sformatf("stall_long_interleave_s%0d", seed);
      note($sformatf("%s: %0d packets of %0d cells interleaved on one plane, in %0d rounds, at %0.3f ns, with +seed=%0d",
                     name, INTERLEAVE_SOURCES, INTERLEAVE_CELLS, INTERLEAVE_ROUNDS, core_period, seed));
      errors_before = errors;
      restart(seed);
      power_up(1'b1, TIMEOUT_RESET);
      long_interleave_traffic(name);
      note($sformatf("%s: %0d errors", name, errors - errors_before));
      core_period = run_period;
    endtask

    // Cell k of each of the six long packets goes before cell k + 1 of any, one a fab cycle as credits allow,
    // and none completes before its last cell. In every second round another plane then sends 3- to 10-cell
    // packets of the other sources, one cell every 2 or 3 fab cycles, from within the last two turns of long
    // cells. Packets of three cells or more keep the traffic within the window limit, and FREE_SLOTS is read
    // throughout to show that it stays at RESERVE or above.
    static task long_interleave_traffic(input string name);
      int order [LOCAL_SOURCES];
      int long_packets [INTERLEAVE_SOURCES];
      int ids [$];
      int round_ids [$];
      int plane;
      int other;
      int start_cells;
      int pick;
      int swap;
      int id;
      int l;
      int free_least;
      logic [31:0] data;
      ready_mode = READY_HIGH;
      phase_credits_clear();
      credit_bound = CREDIT_LIMIT;
      free_least = SLOTS_IDLE;
      for (int round = 0; round < INTERLEAVE_ROUNDS; round++) begin
        for (int j = 0; j < LOCAL_SOURCES; j++)
          order[j] = j;
        for (int j = LOCAL_SOURCES - 1; j > 0; j--) begin
          pick = rnd(j + 1);
          swap = order[j];
          order[j] = order[pick];
          order[pick] = swap;
        end
        plane = rnd(PLANES);
        other = (plane + 1 + rnd(PLANES - 1)) % PLANES;
        start_cells = rnd(2 * INTERLEAVE_SOURCES + 1);
        note($sformatf("%s: round %0d, long packets on plane %0d%s", name, round, plane, round % 2 == 0 ? ""
                       : $sformatf(", other sources on plane %0d from %0d long cells before the end", other, start_cells)));
        round_ids.delete();
        for (int j = 0; j < INTERLEAVE_SOURCES; j++) begin
          l = order[j];
          long_packets[j] = new_record({slice, 5'(l)}, next_seq[l]++, plane, INTERLEAVE_CELLS, rnd_between(1, 32));
          round_ids.push_back(long_packets[j]);
        end
        for (int k = 0; k < INTERLEAVE_CELLS; k++)
          for (int j = 0; j < INTERLEAVE_SOURCES; j++)
            queue[plane].push_back('{bits: build_cell(long_packets[j], k), id: long_packets[j], index: k, gap: 0});
        while (queue[plane].size() > (round % 2 == 0 ? 0 : start_cells)) begin
          cfg_read(REG_STATUS, data);
          if (int'(data[26:16]) < free_least)
            free_least = int'(data[26:16]);
        end

        // other sources, in turn
        if (round % 2 == 1)
          for (int k = 0; k < INTERLEAVE_OTHER_PACKETS; k++) begin
            l = order[INTERLEAVE_SOURCES + k % (LOCAL_SOURCES - INTERLEAVE_SOURCES)];
            id = new_record({slice, 5'(l)}, next_seq[l]++, other, rnd_between(3, 10), rnd_between(1, 32));
            round_ids.push_back(id);
            for (int c = 0; c < book[id].cells; c++)
              queue[other].push_back('{bits: build_cell(id, c), id: id, index: c, gap: rnd_between(2, 3)});
          end
        while (queued_cells() > 0) begin
          cfg_read(REG_STATUS, data);
          if (int'(data[26:16]) < free_least)
            free_least = int'(data[26:16]);
        end
        deliver_all(name, round_ids);
        foreach (round_ids[k])
          ids.push_back(round_ids[k]);
        note($sformatf("%s: round %0d, worst credit so far %0d fab cycles, FREE_SLOTS at least %0d", name, round,
                       credit_phase_worst, free_least));
        repeat (rnd_between(1, INTERLEAVE_QUIET_MAX)) @(posedge fab_clk);
      end
      $display("FIGURE %s_packets %0d", name, ids.size());
      $display("FIGURE %s_free_slots %0d", name, free_least);
      $display("FIGURE %s_credit_cycles %0d", name, credit_phase_worst);
      plane_credit_figures(name);
      if (free_least < 256)
        fail($sformatf("%s: FREE_SLOTS fell to %0d, below RESERVE, beyond the traffic meant", name, free_least));
      check_counters(name);
    endtask

    // With eg_ready low a released packet stalls at the egress, and plane 1 waits behind a discarded packet's
    // report as in the lag discard phase. Source 0 then sends E - 16 to E - 1 on plane 1, E to E + 12 on plane
    // 0 and E + 13 and E + 14 on plane 1. E to E + 12 are beyond the window while E - 16 to E - 1 wait on
    // plane 1's path, so plane 0's hold takes them. Once eg_ready rises, plane 1 drains, the window moves on
    // to E while E still waits in the hold, and the hold then hands back E, E + 1 and so on, one every four
    // core cycles. From the given fab cycle after the rise plane 0 sends E + 17, E + 15, E + 16 and E + 18
    // to E + 21 back to back, so that reports beyond the window of the held packet reach the reorder manager
    // while the hold still drains. Each must wait behind the held reports of its plane, and every packet of
    // the source must leave.
    static task unheld_traffic(input string name, input int offset);
      int id;
      int stalled;
      int ids [$];
      logic [15:0] expected;
      ready_mode = READY_HIGH;
      queue_packet(0, {slice, 5'd0}, next_seq[0]++, 1, rnd_between(1, 32), 1'b0);
      wait_sent();
      core_cycles(100);
      phase_credits_clear();
      credit_bound = CREDIT_UNBOUNDED;

      // plane 1 waits behind a discarded packet's report
      ready_mode = READY_LOW;
      stalled = new_record({slice, 5'd3}, next_seq[3]++, 1, BEHIND_RELEASE_CELLS, rnd_between(1, 32));
      for (int k = 0; k < BEHIND_RELEASE_CELLS; k++)
        queue[1].push_back('{bits: build_cell(stalled, k), id: stalled, index: k, gap: 0});
      wait_sent();
      core_cycles(100);
      for (int d = 0; d < LAG_DISCARDS; d++) begin
        id = new_record({slice, 5'd1}, next_seq[1]++, 1, MAX_CELLS, 32);
        for (int k = 0; k < 2; k++)
          queue[1].push_back('{bits: build_cell(id, k), id: id, index: k, gap: 0});
      end
      queue_packet(1, {slice, 5'd1}, next_seq[1]++, 1, rnd_between(1, 32), 1'b0);

      // ids[j] is E - 16 + j
      expected = next_seq[0] + 16'd16;
      for (int j = 0; j < 38; j++)
        ids.push_back(new_record({slice, 5'd0}, expected - 16'd16 + 16'(j), j < 16 || j == 29 || j == 30 ? 1 : 0, 1,
                                 rnd_between(1, 32)));
      next_seq[0] += 16'd38;
      for (int j = 0; j < 16; j++)
        queue[1].push_back('{bits: build_cell(ids[j], 0), id: ids[j], index: 0, gap: 0});
      for (int j = 16; j < 29; j++) begin
        send_after[ids[j]] = ids[15];
        queue[0].push_back('{bits: build_cell(ids[j], 0), id: ids[j], index: 0, gap: 0});
      end
      for (int j = 29; j < 31; j++) begin
        send_after[ids[j]] = ids[28];
        queue[1].push_back('{bits: build_cell(ids[j], 0), id: ids[j], index: 0, gap: 0});
      end
      wait_sent();
      send_after.delete();
      core_cycles(200);

      // E + 17, E + 15, E + 16, then E + 18 to E + 21
      ready_mode = READY_HIGH;
      repeat (offset) @(posedge fab_clk);
      foreach (UNHELD_LATE[k])
        queue[0].push_back('{bits: build_cell(ids[UNHELD_LATE[k]], 0), id: ids[UNHELD_LATE[k]], index: 0, gap: 0});
      wait_sent();

      for (int cycles = 0; cycles < 3000 && !all_delivered(ids); cycles++)
        @(posedge core_clk);
      foreach (ids[j])
        if (!book[ids[j]].delivered) begin
          fail($sformatf("%s: source 0x%02h sequence 0x%04h never left, E 0x%04h held on plane 0 while its window moved to it",
                         name, book[ids[j]].source, book[ids[j]].sequence_number, expected));
          doom(ids[j]);
        end
      drain(200);
      credit_bound = CREDIT_LIMIT;
      plane_credit_figures(name);
      check_counters(name);
    endtask

    static function void finish_run();
      $display("%s: %0d beats, worst credit return %0d fab cycles, %0d where the windows saturate%s", test_name,
               beats_total, credit_worst, credit_worst_saturated,
               credit_worst_unbounded < 0 ? "" : $sformatf(", %0d in neither regime", credit_worst_unbounded));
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

  // clocks start at random phases, at time zero and after each restart, and a stop leaves them low
  task automatic start_clocks();
    real core_delay;
    real fab_delay;
    real mgmt_delay;
    core_delay = core_period * rnd(1000) / 1000.0;
    fab_delay = fab_period * rnd(1000) / 1000.0;
    mgmt_delay = mgmt_period * rnd(1000) / 1000.0;
    clocks_running = 3;
    fork
      begin
        #(core_delay);
        while (!clocks_stop || core_clk)
          #(core_period / 2.0) core_clk = ~core_clk;
        clocks_running--;
      end
      begin
        #(fab_delay);
        while (!clocks_stop || fab_clk)
          #(fab_period / 2.0) fab_clk = ~fab_clk;
        clocks_running--;
      end
      begin
        #(mgmt_delay);
        while (!clocks_stop || mgmt_clk)
          #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
        clocks_running--;
      end
    join_none
  endtask

  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    // a negative margin sends the small run's bursts above the window limit
    if ($value$plusargs("burst_margin=%d", burst_margin))
      ;
    // the earlier sequence of the last burst's first pair never reaches the port, so it is passed
    burst_lose_packet = $test$plusargs("burst_lose_packet");
    if ($value$plusargs("burst_packet_cells=%d", burst_packet_cells) && burst_packet_cells != 1
        && burst_packet_cells != 2) begin
      fail($sformatf("+burst_packet_cells=%0d, only 1 and 2 are sent", burst_packet_cells));
      burst_packet_cells = 1;
    end
    if ($value$plusargs("credit_margin=%d", credit_margin)
        && (credit_margin < 0 || credit_margin > CREDIT_MARGIN_MAX)) begin
      fail($sformatf("+credit_margin=%0d, 0 to %0d fab cycles are taken", credit_margin, CREDIT_MARGIN_MAX));
      credit_margin = 0;
    end
    small_beyond = $test$plusargs("beyond");
    if (small_beyond && test_name != "small")
      fail($sformatf("+beyond is for the small run, not %s", test_name));
    run_phases = $test$plusargs("phases");
    // one seed for the overtaking phase in place of its list, and fab cycles more before its E goes on plane 1
    if ($value$plusargs("overtake_seed=%d", overtake_seed))
      ;
    if ($value$plusargs("overtake_later=%d", overtake_later) && (overtake_later < 0 || overtake_later > 16)) begin
      fail($sformatf("+overtake_later=%0d, 0 to 16 fab cycles are taken", overtake_later));
      overtake_later = 0;
    end
    if ($value$plusargs("overtake_wait=%d", overtake_wait) && (overtake_wait < 0 || overtake_wait > 8)) begin
      fail($sformatf("+overtake_wait=%0d, 0 to 8 fab cycles are taken", overtake_wait));
      overtake_wait = -1;
    end
    // the release gap phase with longer packets around, beyond the egress rate
    if ($value$plusargs("release_gap_cells=%d", release_gap_cells)
        && (release_gap_cells < 1 || release_gap_cells > 256)) begin
      fail($sformatf("+release_gap_cells=%0d, 1 to 256 cells are taken", release_gap_cells));
      release_gap_cells = RELEASE_GAP_CELLS;
    end
    // and another seed for the crowded jump phase
    void'($value$plusargs("crowded_seed=%d", crowded_seed));
    if (run_phases && test_name != "ready" && test_name != "stall")
      fail($sformatf("+phases is for the ready and stall runs, not %s", test_name));
    reseed(seed);
    start_clocks();
  end

  always @(clocks_restart)
    start_clocks();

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
          grant_time[p] = $realtime;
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
          if (send_limit[p][0] != 0 && credit_check && credit_probe != null)
            credit_probe.returned(p, send_time[p][0], delay);
          if (send_limit[p][0] != 0 && credit_check) begin
            // every bound above the 10-cycle one is the saturating regime's, less any margin
            if (send_limit[p][0] == CREDIT_LIMIT && int'(delay + 0.01) > credit_worst)
              credit_worst = int'(delay + 0.01);
            if (send_limit[p][0] > CREDIT_LIMIT && int'(delay + 0.01) > credit_worst_saturated)
              credit_worst_saturated = int'(delay + 0.01);
            if (send_limit[p][0] == CREDIT_UNBOUNDED && int'(delay + 0.01) > credit_worst_unbounded)
              credit_worst_unbounded = int'(delay + 0.01);
            if (int'(delay + 0.01) > credit_phase_worst)
              credit_phase_worst = int'(delay + 0.01);
            if (int'(delay + 0.01) > credit_plane_worst[p]) begin
              credit_plane_worst[p] = int'(delay + 0.01);
              credit_plane_sent[p] = send_time[p][0];
            end
            if (send_limit[p][0] > 0 && delay > send_limit[p][0] + 0.01)
              fail($sformatf("plane %0d credit returned %0.0f fab cycles after its cell, limit %0d%s", p, delay,
                             send_limit[p][0], send_limit[p][0] > CREDIT_LIMIT && send_limit[p][0] < SATURATED_CREDIT_LIMIT
                             ? $sformatf(" (%0d less a margin of %0d)", SATURATED_CREDIT_LIMIT, credit_margin) : ""));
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

      // the overrun of the last cycle, which a credit in that same cycle makes a good cell
      if (overrun_flight[p]) begin
        overrun_flight[p] = 1'b0;
        if (pl_credit[p] === 1'b1) begin
          credits[p]--;
          bench::note_sent(p, overrun_cell[p], $realtime);
          overrun_result[p] = OVERRUN_CREDITED;
        end else begin
          overrun_time[p] = $realtime;
          overrun_result[p] = OVERRUN_MADE;
        end
      end

      // unplanned, it waits for a pause in the credit return, which the next cycle is likely to continue
      since_credit[p] = pl_credit[p] === 1'b1 ? 0 : since_credit[p] + 1;
      if (overrun_armed[p] && credits[p] == 0
          && (overrun_edge[p] == 0.0 ? since_credit[p] >= OVERRUN_PAUSE
                                     : $realtime + fab_period > overrun_edge[p] - 0.01)) begin
        overrun_armed[p] = 1'b0;
        overrun_flight[p] = 1'b1;
        fab_valid_next[p] = 1'b1;
        fab_cell_next[CELL_BITS*p +: CELL_BITS] = overrun_cell[p].bits;
        continue;
      end

      // next cell, directed ones first
      send = 1'b0;
      if (credits[p] > 0 && urgent[p].size() > 0) begin
        item = urgent[p].pop_front();
        send = 1'b1;
      end else if (credits[p] > 0 && rnd(100) >= gap_pct[p]) begin
        if (queue[p].size() > 0) begin
          if (since_send[p] >= queue[p][0].gap && bench::may_send(queue[p][0].id)) begin
            item = queue[p].pop_front();
            send = 1'b1;
          end
        end else if (!hold[p] && since_send[p] >= generator_spacing) begin
          send = bench::generate_cell(p, item);
        end
      end
      // a cell lost before the port, which the scoreboard still expects, for the checks' own test
      if (send && item.id >= 0 && item.id == lost_id) begin
        bench::note_sent(p, item, $realtime + fab_period, 1'b1);
        send = 1'b0;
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
    core_cycle++;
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

  // a plane stops while it has cells out and returns no credit
  always @(posedge fab_clk)
    for (int p = 0; p < PLANES; p++) begin
      stop_run[p] = pl_credit[p] === 1'b1 || send_time[p].size() == 0 ? 0 : stop_run[p] + 1;
      if (stop_measure && stop_run[p] > stop_worst[p])
        stop_worst[p] = stop_run[p];
    end

  // +discard_cells runs the discard phases at that length alone, +discard_seed with another seed,
  // +discard_only runs the stall run as its discard phases alone, +tie_only as its tie phases alone, and
  // +tie_rate_seed, +tie_pairs_seed, +uneven_seed, +long_seed, +pairs_rounds_seed or +long_interleave_seed as
  // that one phase alone at that seed
  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("discard_cells=%d", discard_cells) && (discard_cells < 1 || discard_cells > MAX_CELLS - 1)) begin
      fail($sformatf("+discard_cells=%0d, 1 to %0d cells are taken", discard_cells, MAX_CELLS - 1));
      discard_cells = 0;
    end
    void'($value$plusargs("discard_seed=%d", discard_seed));
    discard_only = $test$plusargs("discard_only");
    if (discard_only && test != "stall")
      fail($sformatf("+discard_only is for the stall run, not %s", test));
    tie_only = $test$plusargs("tie_only");
    if (tie_only && test != "stall")
      fail($sformatf("+tie_only is for the stall run, not %s", test));
    void'($value$plusargs("tie_rate_seed=%d", tie_rate_seed));
    if (tie_rate_seed != 0 && test != "stall")
      fail($sformatf("+tie_rate_seed is for the stall run, not %s", test));
    void'($value$plusargs("tie_pairs_seed=%d", tie_pairs_seed));
    if (tie_pairs_seed != 0 && test != "stall")
      fail($sformatf("+tie_pairs_seed is for the stall run, not %s", test));
    void'($value$plusargs("uneven_seed=%d", uneven_seed));
    if (uneven_seed != 0 && test != "stall")
      fail($sformatf("+uneven_seed is for the stall run, not %s", test));
    void'($value$plusargs("long_seed=%d", long_seed));
    if (long_seed != 0 && test != "stall")
      fail($sformatf("+long_seed is for the stall run, not %s", test));
    void'($value$plusargs("pairs_rounds_seed=%d", pairs_rounds_seed));
    if (pairs_rounds_seed != 0 && test != "stall")
      fail($sformatf("+pairs_rounds_seed is for the stall run, not %s", test));
    void'($value$plusargs("long_interleave_seed=%d", long_interleave_seed));
    if (long_interleave_seed != 0 && test != "stall")
      fail($sformatf("+long_interleave_seed is for the stall run, not %s", test));
    if (discard_cells != 0 && !(test == "stall" && ($test$plusargs("phases") || discard_only)))
      fail("+discard_cells is for the stall run with +phases or +discard_only");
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
    if (checks_on)
      bench::expect_no_overrun();
    bench::finish_run();
  end

  // each run ends well inside a few times its normal length of simulated time
  initial begin
    #1.0;
    case (test_name)
      "burst", "latency": deadline_ns = 20000.0;
      "workload", "small": deadline_ns = 30000.0;
      "regs", "stall", "ready": deadline_ns = 50000.0;
      "errors", "full", "random": deadline_ns = 60000.0;
      default: deadline_ns = 100000.0;
    endcase
    if (test_name == "small" && small_beyond)
      deadline_ns += BEYOND_PHASES * BEYOND_PHASE_DEADLINE_NS;
    if (run_phases)
      deadline_ns += test_name == "ready" ? READY_PHASES * READY_PHASE_DEADLINE_NS : STALL_PHASES * STALL_PHASE_DEADLINE_NS;
    if (run_phases && test_name == "stall")
      deadline_ns += (LAG_PHASES + 1 + EARLY_REPORT_PHASES) * LAG_PHASE_DEADLINE_NS;
    if (test_name == "stall" && ((run_phases && PLANES > 2) || tie_only))
      deadline_ns += TIE_SEEDS * (PLANES - 1) * TIE_PHASE_DEADLINE_NS;
    if (test_name == "full")
      deadline_ns += SLOT_PHASES * SLOT_PHASE_DEADLINE_NS;
    if ($value$plusargs("deadline_ns=%f", deadline_ns))
      ;
    while ($realtime < deadline_ns)
      #1000.0;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    bench::finish_run();
  end

endmodule
