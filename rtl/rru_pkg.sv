package rru_pkg;

  // planes per slice, chosen at trial synthesis (2 to 4 accepted)
  localparam int PLANES = 2;
  localparam int SOURCES = 32;
  localparam int SLOT_BITS = 11;
  localparam int SEQ_BITS = 16;
  localparam int CELL_BITS = 296;
  localparam int DATA_BITS = 256;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int SCAN_CHAINS = 16;
  localparam int STAMP_BITS = 10;

  // fab cycle of a cell's arrival, compared modulo 2**STAMP_BITS
  typedef logic [STAMP_BITS-1:0] stamp_t;

  // slot: {bank, address}
  typedef logic [SLOT_BITS-1:0] slot_t;

  // write queue entry, one cell bound for its pre-allocated slot
  typedef struct packed {
    slot_t                slot;
    slot_t                next;
    logic                 last;
    logic [5:0]           bytes;
    logic [DATA_BITS-1:0] data;
  } entry_t;

  // packet report from a plane to the reorder manager
  typedef enum logic [1:0] {
    REPORT_COMPLETE = 2'd0,
    REPORT_LOST     = 2'd1,
    REPORT_DISCARD  = 2'd2
  } report_kind_t;

  typedef struct packed {
    report_kind_t  kind;
    logic [4:0]    source;
    logic [15:0]   sequence_number;
    slot_t         head;
    logic [7:0]    cells_minus_one;
    logic [5:0]    last_bytes;
    stamp_t        stamp;
  } report_t;

  // a was on pl_valid before b
  function automatic logic stamp_before(input stamp_t a, input stamp_t b);
    stamp_t difference;
    difference = a - b;
    return difference[STAMP_BITS-1];
  endfunction

  // Stamps age against the count's upper bits, which cross into core_clk Gray coded. A stamp turns
  // stale 13 steps of 32 cycles after its own, 385 to 416 fab_clk cycles after the cell, and is found
  // stale within about 60 more, well inside the 512 at which fresh stamps would compare wrongly. The
  // count in core_clk lags the cells, so a difference of 26 steps or more is a stamp slightly ahead.
  localparam int STAMP_STEP_BITS = 5;
  localparam int STAMP_STALE_STEPS = 13;

  typedef logic [STAMP_STEP_BITS-1:0] stamp_step_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic stamp_stale(input stamp_t stamp, input stamp_step_t now);
    stamp_step_t steps;
    steps = now - stamp[STAMP_BITS-1 -: STAMP_STEP_BITS];
    return steps >= stamp_step_t'(STAMP_STALE_STEPS) && steps < stamp_step_t'(2 * STAMP_STALE_STEPS);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A stale stamp is older than any fresh one, and two stale ones are not ordered, so the relation
  // has no cycle however long a cell waits. Fresh stamps lie less than 512 cycles apart.
  function automatic logic stamp_older(input stamp_t a, input logic a_stale, input stamp_t b, input logic b_stale);
    return !b_stale && (a_stale || stamp_before(a, b));
  endfunction

  // packet handed from the reorder manager to the egress reader
  typedef struct packed {
    logic          discard;
    logic [4:0]    source;
    logic [15:0]   sequence_number;
    slot_t         head;
    logic [7:0]    cells_minus_one;
    logic [5:0]    last_bytes;
    logic [1:0]    plane;
  } release_t;

  // drop and loss events of one plane in one core cycle
  typedef struct packed {
    logic crc;
    logic source;
    logic format;
    logic too_long;
    logic no_slot;
    logic resync;
    logic lost;
  } plane_events_t;

  // cell buffer
  localparam int MAX_BANKS = 6;
  localparam int BANK_SLOTS = 256;

  // link word of a stored cell, with its next bank decoded for the chase
  typedef struct packed {
    logic [10:0]          reserved;
    logic [5:0]           bytes;
    logic                 last;
    logic [MAX_BANKS-1:0] next_bank;
    logic [7:0]           next_address;
  } link_cell_t;

  // link word of a free-list node, which carries two more free slots of its bank
  typedef struct packed {
    logic [7:0] reserved;
    logic [7:0] spare_second;
    logic [7:0] spare_first;
    logic [7:0] next_node;
  } link_free_t;

  // egress descriptor on eg_desc
  typedef struct packed {
    logic [1:0]  plane;
    logic [8:0]  cells;
    logic [13:0] length;
    logic [15:0] sequence_number;
    logic [6:0]  source;
  } descriptor_t;

endpackage
