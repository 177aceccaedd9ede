module rru_ingress_context
  import rru_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_reset,
  input  logic           fab_reset_in_core,

  input  logic [1:0]     slice,
  input  logic [10:0]    reserve,
  input  logic [10:0]    free_slots,
  input  logic           timeout_tick,
  output logic           ready,

  input  logic           read_valid,
  input  logic [295:0]   read_cell,
  output logic           read_taken,

  input  logic [1:0]     offer_valid,
  input  slot_t [1:0]    offer_slot,
  output logic [1:0]     offer_take,

  input  logic           queue_room,
  output logic           entry_fill,
  output logic [2:0]     entry_bank,
  output entry_t         entry_data,

  input  logic           report_room,
  output logic           report_push,
  output report_t        report_data,

  input  logic           kill_valid,
  input  logic [4:0]     kill_source,
  input  logic [15:0]    kill_sequence,
  output logic           kill_ready,

  output plane_events_t  events
);

  typedef enum logic [2:0] {
    STATE_IDLE            = 3'b000,
    STATE_ACTIVE          = 3'b001,
    STATE_DROPPING        = 3'b010,
    STATE_TOO_LONG        = 3'b011,
    STATE_RESYNC          = 3'b100,
    STATE_RESYNC_PENDING  = 3'b101,
    STATE_RESYNC_REPORTED = 3'b110
  } source_state_t;

  typedef enum logic [1:0] {
    OP_CELL   = 2'd0,
    OP_KILL   = 2'd1,
    OP_EXPIRE = 2'd2,
    OP_INIT   = 2'd3
  } operation_t;

  typedef enum logic [1:0] {
    HEAD_KEEP = 2'd0,
    HEAD_TAIL = 2'd1,
    HEAD_SLOT = 2'd2
  } head_select_t;

  // a marked packet in progress stays pending until it is discarded, and a
  // dropping state keeps its sequence as the one already reported lost
  function automatic source_state_t mark(input source_state_t state);
    case (state)
      STATE_IDLE:                    return STATE_RESYNC;
      STATE_ACTIVE:                  return STATE_RESYNC_PENDING;
      STATE_DROPPING, STATE_TOO_LONG: return STATE_RESYNC_REPORTED;
      default:                       return state;
    endcase
  endfunction

  function automatic logic is_open(input source_state_t state);
    return state == STATE_ACTIVE || state == STATE_RESYNC_PENDING;
  endfunction

  // per-source state
  source_state_t  state_table [32];
  logic [15:0]    sequence_table [32];
  logic [7:0]     count_table [32];
  logic [2:0]     bank_table [32];
  logic [1:0]     age_table [32];
  source_state_t  state_update [32];
  logic [31:0]    selected;
  logic [31:0]    expired;

  // header check
  logic           check_crc_ok;
  logic           check_owned;
  logic           check_format_ok;
  logic           admit_ok;
  logic           slots_plenty;
  logic           slots_some;

  // service operations
  logic           kill_held;
  logic [4:0]     kill_held_source;
  logic [15:0]    kill_held_sequence;
  logic           kill_taken;
  logic           kill_new;
  logic [5:0]     init_count;
  logic           init_pending;
  logic           expire_valid;
  logic           expire_cooldown;
  logic [4:0]     expire_source;
  logic [4:0]     expire_next_source;
  logic           service_valid;
  operation_t     service_kind;
  logic [4:0]     service_source;
  logic [15:0]    service_sequence;
  logic           take_service;
  logic           take_cell;
  logic           take_kill;
  logic           take_expire;
  logic           take_init;

  // lookup for the operation entering the decide stage
  logic [4:0]     lookup_source;
  logic [15:0]    lookup_sequence;
  logic           forward_same;
  logic           forward_sequence;
  source_state_t  lookup_state;
  logic [15:0]    lookup_current;
  logic           lookup_equal;
  logic [7:0]     lookup_count;
  logic [2:0]     lookup_bank;
  logic           lookup_expired;
  logic           mark_all;

  // decide stage
  logic           s2_valid;
  operation_t     s2_kind;
  logic [4:0]     s2_source;
  logic [15:0]    s2_sequence;
  logic           s2_last;
  logic [5:0]     s2_bytes;
  logic [255:0]   s2_data;
  logic           s2_crc_ok;
  logic           s2_owned;
  logic           s2_format_ok;
  source_state_t  s2_state;
  logic [15:0]    s2_current;
  logic           s2_equal;
  logic [7:0]     s2_count;
  logic [2:0]     s2_bank;
  logic           s2_expired;
  source_state_t  s2_held_state;

  logic           s2_open;
  logic           s2_dropping;
  logic           s2_fresh;
  logic           s2_count_full;
  logic           s2_cell_good;
  logic           s2_first_step;
  logic [1:0]     usable;
  logic           slot_found;
  logic [2:0]     coming_bank;
  logic           keep_second;
  logic           needs_slot;
  logic [3:0]     wait_count;
  logic           wait_expired;
  logic           slot_wait;
  logic           queue_wait;
  logic           init_wait;
  logic           report_wait;
  logic           s2_go;
  logic           s2_proceed;
  logic           s2_done;
  logic           s2_free;
  logic           s2_update;

  logic           decide_update;
  logic           decide_seen;
  logic           decide_step;
  logic           decide_take;
  logic           decide_pick;
  logic           decide_write;
  head_select_t   decide_head;
  logic           decide_tail_take;
  logic           decide_enqueue;
  logic           decide_report;
  report_kind_t   decide_kind;
  plane_events_t  decide_events;
  slot_t          decide_slot;
  source_state_t  next_state;
  logic           next_sequence_own;
  logic [15:0]    next_sequence;
  logic [7:0]     next_count;
  logic [2:0]     next_bank;

  // context stage
  logic           s3_write;
  logic           s3_enqueue;
  logic           s3_report;
  logic           s3_forward;
  logic           s3_init_last;
  logic [4:0]     s3_source;
  logic [2:0]     s3_bank;
  slot_t          s3_slot;
  head_select_t   s3_head;
  logic           s3_tail_take;
  logic [7:0]     s3_count;
  logic [15:0]    s3_sequence;
  report_kind_t   s3_kind;
  logic           s3_last;
  logic [5:0]     s3_bytes;
  logic [255:0]   s3_data;

  // count and sequence live in the state flops, so only head and tail are read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]    context_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:0]    context_write;
  slot_t          context_head;
  slot_t          context_tail;
  slot_t          new_head;
  slot_t          new_tail;
  slot_t          forward_head;
  slot_t          forward_tail;

  rru_ingress_check u_check (
    .header   (read_cell[39:0]),
    .slice    (slice),
    .crc_ok   (check_crc_ok),
    .owned    (check_owned),
    .format_ok(check_format_ok)
  );

  // admission flags, one cycle behind the allocator's count
  always_ff @(posedge core_clk) begin
    admit_ok <= free_slots >= reserve;
    slots_plenty <= free_slots[10:8] != 3'd0;
    slots_some <= free_slots != 11'd0;
  end

  // kill capture
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kill_held <= 1'b0;
      kill_taken <= 1'b0;
      kill_ready <= 1'b0;
    end else begin
      kill_held <= kill_valid;
      kill_taken <= (kill_taken || take_kill) && kill_valid && kill_source == kill_held_source
                    && kill_sequence == kill_held_sequence;
      kill_ready <= take_kill;
    end
  end

  always_ff @(posedge core_clk) begin
    kill_held_source <= kill_source;
    kill_held_sequence <= kill_sequence;
  end

  assign kill_new = kill_held && !kill_taken;

  // context initialization
  assign init_pending = !init_count[5];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_count <= '0;
    end else if (take_init) begin
      init_count <= init_count + 6'd1;
    end
  end

  // context timeout candidates
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      expired[i] = is_open(state_table[i]) && age_table[i] == 2'd2;
    end
    expire_next_source = '0;
    for (int i = 31; i >= 0; i--) begin
      if (expired[i]) begin
        expire_next_source = 5'(i);
      end
    end
  end

  // the table is written one edge after a take, so the candidate is held
  // off for two cycles to avoid issuing the same source twice
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      expire_valid <= 1'b0;
      expire_cooldown <= 1'b0;
    end else begin
      expire_valid <= |expired && !take_expire && !expire_cooldown;
      expire_cooldown <= take_expire;
    end
  end

  always_ff @(posedge core_clk) begin
    expire_source <= expire_next_source;
  end

  // service operations before cells
  assign service_valid = init_pending || kill_new || expire_valid;

  always_comb begin
    if (init_pending) begin
      service_kind = OP_INIT;
      service_source = init_count[4:0];
      service_sequence = '0;
    end else if (kill_new) begin
      service_kind = OP_KILL;
      service_source = kill_held_source;
      service_sequence = kill_held_sequence;
    end else begin
      service_kind = OP_EXPIRE;
      service_source = expire_source;
      service_sequence = '0;
    end
  end

  assign take_service = s2_free && service_valid;
  assign take_cell = s2_free && !service_valid && read_valid;
  assign take_init = take_service && service_kind == OP_INIT;
  assign take_kill = take_service && service_kind == OP_KILL;
  assign take_expire = take_service && service_kind == OP_EXPIRE;
  assign read_taken = take_cell;

  // state lookup, with the result of the operation now deciding
  assign lookup_source = service_valid ? service_source : read_cell[29:25];
  assign lookup_sequence = service_valid ? service_sequence : read_cell[24:9];
  assign forward_same = s2_update && s2_source == lookup_source;
  assign forward_sequence = forward_same && next_sequence_own;
  assign mark_all = fab_reset_in_core || (s2_valid && s2_kind == OP_CELL && !s2_crc_ok);

  always_comb begin
    lookup_state = forward_same ? next_state : state_table[lookup_source];
    if (mark_all) begin
      lookup_state = mark(lookup_state);
    end
    lookup_current = forward_sequence ? s2_sequence : sequence_table[lookup_source];
    if (forward_sequence) begin
      lookup_equal = s2_sequence == lookup_sequence;
    end else begin
      lookup_equal = sequence_table[lookup_source] == lookup_sequence;
    end
    lookup_count = forward_same ? next_count : count_table[lookup_source];
    lookup_bank = forward_same ? next_bank : bank_table[lookup_source];
    lookup_expired = !(forward_same && decide_seen) && age_table[lookup_source] == 2'd2;
  end

  // decide stage registers
  always_comb begin
    s2_held_state = s2_proceed && decide_step ? next_state : s2_state;
    if (mark_all) begin
      s2_held_state = mark(s2_held_state);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= take_service || take_cell;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2_free) begin
      s2_kind <= service_valid ? service_kind : OP_CELL;
      s2_source <= lookup_source;
      s2_sequence <= lookup_sequence;
      s2_last <= !service_valid && read_cell[8];
      s2_bytes <= service_valid ? 6'd0 : read_cell[7:2];
      s2_data <= read_cell[295:40];
      s2_crc_ok <= check_crc_ok;
      s2_owned <= check_owned;
      s2_format_ok <= check_format_ok;
      s2_state <= lookup_state;
      s2_current <= lookup_current;
      s2_equal <= lookup_equal;
      s2_count <= lookup_count;
      s2_bank <= lookup_bank;
      s2_expired <= lookup_expired;
    end else begin
      s2_state <= s2_held_state;
    end
  end

  // slot choice
  // the offers are compared in the cycle of the decision, so an offer
  // refilled at the edge is used at once
  assign usable[0] = offer_valid[0] && offer_slot[0][10:8] != s2_bank;
  assign usable[1] = offer_valid[1] && offer_slot[1][10:8] != s2_bank;
  assign slot_found = usable != 2'b00;

  // with both offers usable, the one in the tail bank of the next cell's
  // source is taken, so that the offer left over suits that cell
  assign coming_bank = bank_table[lookup_source];
  assign keep_second = usable == 2'b11 && !forward_same && offer_slot[1][10:8] == coming_bank;

  assign s2_open = is_open(s2_state);
  assign s2_dropping = (s2_state == STATE_DROPPING || s2_state == STATE_TOO_LONG) && s2_equal;
  assign s2_fresh = s2_state == STATE_IDLE
                    || ((s2_state == STATE_DROPPING || s2_state == STATE_TOO_LONG) && !s2_equal);
  assign s2_count_full = s2_count == 8'd255;
  assign s2_cell_good = s2_kind == OP_CELL && s2_crc_ok && s2_owned;
  assign s2_first_step = s2_cell_good && s2_open && (s2_state == STATE_RESYNC_PENDING || !s2_equal);
  assign needs_slot = s2_cell_good && !s2_first_step && s2_format_ok
                      && ((s2_state == STATE_ACTIVE && !s2_count_full) || (s2_fresh && admit_ok));

  // a cell that needs a slot waits while the allocator refills its offers,
  // for at most 16 cycles unless 256 or more slots are free, because only
  // then is a free slot certain to exist outside the cell's own bank
  assign wait_expired = wait_count == 4'd15;
  assign slot_wait = needs_slot && !slot_found && (slots_plenty || (slots_some && !wait_expired));
  assign init_wait = s2_kind == OP_INIT && offer_valid == 2'b00;

  always_ff @(posedge core_clk) begin
    if (core_reset || s2_free) begin
      wait_count <= '0;
    end else if (slot_wait) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // only an operation that pushes a report waits for report room
  assign queue_wait = needs_slot && !queue_room;
  assign report_wait = decide_report && !report_room;
  assign s2_go = !report_wait && !slot_wait && !queue_wait && !init_wait;
  assign s2_proceed = s2_valid && s2_go && !core_reset;
  assign s2_done = s2_proceed && !decide_step;
  assign s2_free = !s2_valid || s2_done;
  assign s2_update = s2_proceed && decide_update;

  // decision
  always_comb begin
    decide_update = 1'b0;
    decide_seen = 1'b0;
    decide_step = 1'b0;
    decide_take = 1'b0;
    decide_pick = !usable[0] || keep_second;
    decide_write = 1'b0;
    decide_head = HEAD_KEEP;
    decide_tail_take = 1'b0;
    decide_enqueue = 1'b0;
    decide_report = 1'b0;
    decide_kind = REPORT_LOST;
    decide_events = '0;
    next_state = s2_state;
    next_sequence_own = 1'b0;
    next_count = s2_count;
    next_bank = s2_bank;

    case (s2_kind)
      OP_CELL: begin
        if (!s2_crc_ok) begin
          decide_events.crc = 1'b1;
        end else if (!s2_owned) begin
          decide_events.source = 1'b1;
        end else begin
          decide_update = 1'b1;
          decide_seen = 1'b1;
          if (s2_first_step) begin
            // discard the packet in progress first and decide the cell again
            decide_step = 1'b1;
            decide_write = 1'b1;
            decide_head = HEAD_TAIL;
            decide_report = 1'b1;
            decide_kind = REPORT_DISCARD;
            decide_events.lost = 1'b1;
            next_state = s2_state == STATE_ACTIVE ? STATE_IDLE : STATE_RESYNC_REPORTED;
          end else if (s2_state == STATE_RESYNC || s2_state == STATE_RESYNC_REPORTED) begin
            decide_events.resync = 1'b1;
            if (s2_last) begin
              next_state = STATE_IDLE;
              next_sequence_own = 1'b1;
              if (s2_state == STATE_RESYNC || !s2_equal) begin
                decide_report = 1'b1;
                decide_events.lost = 1'b1;
              end
            end
          end else if (s2_dropping) begin
            decide_events.too_long = s2_state == STATE_TOO_LONG;
            decide_events.resync = s2_state == STATE_DROPPING;
            if (s2_last) begin
              next_state = STATE_IDLE;
            end
          end else if (s2_state == STATE_ACTIVE) begin
            if (needs_slot && slot_found) begin
              decide_take = 1'b1;
              decide_write = 1'b1;
              decide_tail_take = 1'b1;
              decide_enqueue = 1'b1;
              next_count = s2_count + 8'd1;
              next_bank = offer_slot[decide_pick][10:8];
              if (s2_last) begin
                decide_head = HEAD_SLOT;
                decide_report = 1'b1;
                decide_kind = REPORT_COMPLETE;
                next_state = STATE_IDLE;
              end
            end else begin
              decide_write = 1'b1;
              decide_head = HEAD_TAIL;
              decide_report = 1'b1;
              decide_kind = REPORT_DISCARD;
              decide_events.lost = 1'b1;
              decide_events.format = !s2_format_ok;
              decide_events.too_long = s2_format_ok && s2_count_full;
              decide_events.no_slot = s2_format_ok && !s2_count_full;
              if (s2_last) begin
                next_state = STATE_IDLE;
              end else if (s2_format_ok && s2_count_full) begin
                next_state = STATE_TOO_LONG;
              end else begin
                next_state = STATE_DROPPING;
              end
            end
          end else begin
            next_sequence_own = 1'b1;
            if (needs_slot && slot_found) begin
              decide_take = 1'b1;
              decide_write = 1'b1;
              decide_tail_take = 1'b1;
              decide_enqueue = 1'b1;
              next_count = '0;
              next_bank = offer_slot[decide_pick][10:8];
              if (s2_last) begin
                decide_head = HEAD_SLOT;
                decide_report = 1'b1;
                decide_kind = REPORT_COMPLETE;
                next_state = STATE_IDLE;
              end else begin
                next_state = STATE_ACTIVE;
              end
            end else begin
              decide_report = 1'b1;
              decide_events.lost = 1'b1;
              decide_events.format = !s2_format_ok;
              decide_events.no_slot = s2_format_ok;
              next_state = s2_last ? STATE_IDLE : STATE_DROPPING;
            end
          end
        end
      end

      OP_KILL, OP_EXPIRE: begin
        decide_update = 1'b1;
        if (s2_open && (s2_kind == OP_KILL ? s2_equal : s2_expired)) begin
          decide_write = 1'b1;
          decide_head = HEAD_TAIL;
          decide_report = 1'b1;
          decide_kind = REPORT_DISCARD;
          decide_events.lost = 1'b1;
          next_state = s2_state == STATE_ACTIVE ? STATE_DROPPING : STATE_RESYNC_REPORTED;
        end
      end

      default: begin
        decide_update = 1'b1;
        decide_take = 1'b1;
        decide_pick = !offer_valid[0];
        decide_write = 1'b1;
        decide_head = HEAD_SLOT;
        decide_tail_take = 1'b1;
        next_sequence_own = 1'b1;
        next_count = '0;
        next_bank = offer_slot[!offer_valid[0]][10:8];
      end
    endcase
  end

  assign decide_slot = offer_slot[decide_pick];
  assign next_sequence = next_sequence_own ? s2_sequence : s2_current;
  assign offer_take[0] = s2_proceed && decide_take && !decide_pick;
  assign offer_take[1] = s2_proceed && decide_take && decide_pick;

  // state table
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      selected[i] = s2_update && s2_source == 5'(i);
      state_update[i] = selected[i] ? next_state : state_table[i];
      if (mark_all) begin
        state_update[i] = mark(state_update[i]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (core_reset) begin
        state_table[i] <= STATE_RESYNC;
      end else begin
        state_table[i] <= state_update[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (core_reset) begin
        age_table[i] <= '0;
      end else if (selected[i] && decide_seen) begin
        age_table[i] <= '0;
      end else if (timeout_tick && age_table[i] != 2'd2) begin
        age_table[i] <= age_table[i] + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (selected[i]) begin
        sequence_table[i] <= next_sequence;
        count_table[i] <= next_count;
        bank_table[i] <= next_bank;
      end
    end
  end

  // context stage registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s3_write <= 1'b0;
      s3_enqueue <= 1'b0;
      s3_report <= 1'b0;
      s3_forward <= 1'b0;
      s3_init_last <= 1'b0;
    end else begin
      s3_write <= s2_proceed && decide_write;
      s3_enqueue <= s2_proceed && decide_enqueue;
      s3_report <= s2_proceed && decide_report;
      s3_forward <= s2_proceed && s3_write && s3_source == s2_source;
      s3_init_last <= s2_proceed && s2_kind == OP_INIT && s2_source == 5'd31;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_source <= s2_source;
    s3_bank <= s2_bank;
    s3_slot <= decide_slot;
    s3_head <= decide_head;
    s3_tail_take <= decide_tail_take;
    s3_count <= next_count;
    s3_sequence <= next_sequence;
    s3_kind <= decide_kind;
    s3_last <= s2_last;
    s3_bytes <= s2_bytes;
    s3_data <= s2_data;
  end

  // context read-modify-write
  // read data is the old word when the previous operation writes the same
  // source at the edge of this read, so that word comes from the forwarding
  // registers instead
  rru_sram_ctx u_context (
    .clk          (core_clk),
    .read         (s2_proceed),
    .read_address (s2_source),
    .read_data    (context_read),
    .write        (s3_write),
    .write_address(s3_source),
    .write_data   (context_write)
  );

  assign context_head = s3_forward ? forward_head : context_read[10:0];
  assign context_tail = s3_forward ? forward_tail : context_read[21:11];

  always_comb begin
    case (s3_head)
      HEAD_SLOT: new_head = s3_slot;
      HEAD_TAIL: new_head = context_tail;
      default:   new_head = context_head;
    endcase
  end

  assign new_tail = s3_tail_take ? s3_slot : context_tail;
  assign context_write = {s3_sequence, s3_count, new_tail, new_head};

  always_ff @(posedge core_clk) begin
    forward_head <= new_head;
    forward_tail <= new_tail;
  end

  // write queue entry and report
  assign entry_fill = s3_enqueue;
  assign entry_bank = s3_bank;
  assign entry_data.slot = context_tail;
  assign entry_data.next = s3_slot;
  assign entry_data.last = s3_last;
  assign entry_data.bytes = s3_bytes;
  assign entry_data.data = s3_data;

  assign report_push = s3_report;
  assign report_data.kind = s3_kind;
  assign report_data.source = s3_source;
  assign report_data.sequence_number = s3_sequence;
  assign report_data.head = context_head;
  assign report_data.cells_minus_one = s3_count;
  assign report_data.last_bytes = s3_bytes;

  // ready after the last context is written
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else if (s3_init_last) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      events <= '0;
    end else begin
      events <= s2_proceed ? decide_events : '0;
    end
  end

  one_take: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    offer_take != 2'b11 && (offer_take & ~offer_valid) == 2'b00);

  // two offers lie in two banks, so one of them always suits the cell
  slot_from_pair: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !s2_valid || s2_kind == OP_INIT || offer_valid != 2'b11 || slot_found);

  // the tail bank in the state flops matches the tail read from the macro
  bank_of_tail: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !entry_fill || entry_data.slot[10:8] == entry_bank);

  take_by_bank: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    offer_take == 2'b00 || s2_kind == OP_INIT || decide_slot[10:8] != s2_bank);

endmodule
