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
  input  logic [39:0]    read_header,
  input  logic [255:0]   read_payload,
  input  stamp_t         read_stamp,
  input  logic           read_stale,
  input  stamp_step_t    stamp_now,
  output logic           read_taken,
  output logic           read_done,

  input  logic [1:0]     offer_valid,
  input  slot_t [1:0]    offer_slot,
  output logic [1:0]     offer_take,

  input  logic           queue_room,
  output logic           entry_claim,
  output logic [2:0]     entry_bank,
  output logic           entry_fill,
  output entry_t         entry_data,

  input  logic           report_room,
  output logic           report_push,
  output report_t        report_data,
  output logic           stage_busy,
  output stamp_t         stage_stamp,
  output logic           stage_stale,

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
  logic [4:0]     kill_held_source;
  logic [15:0]    kill_held_sequence;
  logic           kill_taken;
  logic           kill_taken_next;
  logic           kill_new_next;
  logic [5:0]     init_count;
  logic [5:0]     init_count_next;
  logic           init_pending_next;
  logic           expire_valid_next;
  logic [1:0]     expire_cooldown;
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
  logic           lookup_pending;
  logic           lookup_follow;
  source_state_t  lookup_state;
  logic [15:0]    lookup_current;
  logic           lookup_equal;
  logic           lookup_equal_own;
  logic           lookup_equal_current;
  logic [7:0]     lookup_count;
  logic           lookup_full;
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
  logic           s2_crc_ok;
  logic           s2_owned;
  logic           s2_format_ok;
  logic [4:0]     s2_follow;
  logic           s2_marked;
  source_state_t  s2_stored_state;
  logic [15:0]    s2_stored_current;
  logic           s2_stored_equal;
  logic           s2_equal_own;
  logic           s2_equal_current;
  logic [7:0]     s2_stored_count;
  logic           s2_stored_full;
  logic [2:0]     s2_stored_bank;
  logic           s2_stored_expired;
  source_state_t  s2_held_state;

  source_state_t  s2_state;
  logic [15:0]    s2_current;
  logic           s2_equal;
  logic [7:0]     s2_count;
  logic [2:0]     s2_bank;
  logic           s2_expired;

  logic           s2_open;
  logic           s2_dropping;
  logic           s2_fresh;
  logic           s2_count_full;
  logic           s2_cell_good;
  logic           s2_first_step;
  logic [1:0]     usable_stored;
  logic [1:0]     usable_follow;
  logic [1:0]     usable;
  logic           slot_found;
  logic [2:0]     coming_bank;
  logic           keep_second;
  logic           needs_slot;
  logic [3:0]     wait_count;
  logic           wait_expired;
  logic           slot_wait;
  logic           init_wait;
  logic [1:0]     hold_stored;
  logic [1:0]     hold_follow;
  logic           s2_wait;
  logic           s2_step;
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
  source_state_t  next_state_marked;
  logic           next_sequence_own;
  logic [15:0]    next_sequence;
  logic [7:0]     next_count;
  logic [2:0]     next_bank;

  // context stage
  logic           s3_write;
  logic           s3_enqueue;
  logic           s3_report;
  logic [1:0]     s3_forward;
  logic           s3_init_last;
  logic           s3_update;
  logic           s3_seen;
  logic [4:0]     s3_source;
  logic [31:0]    s3_entry;
  logic [2:0]     s3_bank;
  slot_t          s3_slot;
  head_select_t   s3_head;
  logic           s3_tail_take;
  source_state_t  s3_state;
  logic [7:0]     s3_count;
  logic [15:0]    s3_sequence;
  logic           s3_sequence_own;
  logic [2:0]     s3_next_bank;
  source_state_t  s3_table_state;
  logic [15:0]    s3_table_sequence;
  logic [7:0]     s3_table_count;
  logic [2:0]     s3_table_bank;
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
    .header   (read_header),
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
  assign kill_taken_next = (kill_taken || take_kill) && kill_valid && kill_source == kill_held_source
                           && kill_sequence == kill_held_sequence;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      kill_taken <= 1'b0;
      kill_ready <= 1'b0;
    end else begin
      kill_taken <= kill_taken_next;
      kill_ready <= take_kill;
    end
  end

  always_ff @(posedge core_clk) begin
    kill_held_source <= kill_source;
    kill_held_sequence <= kill_sequence;
  end

  // context initialization
  assign init_count_next = take_init ? init_count + 6'd1 : init_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_count <= '0;
    end else begin
      init_count <= init_count_next;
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

  // the table is written two edges after a take, so the candidate is held
  // off for three cycles to avoid issuing the same source twice
  assign expire_valid_next = |expired && !take_expire && expire_cooldown == 2'b00;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      expire_cooldown <= '0;
    end else begin
      expire_cooldown <= {expire_cooldown[0], take_expire};
    end
  end

  // service operations before cells
  // the choice is registered from the next values of the flops above, so
  // that the lookup select comes from a flop
  assign init_pending_next = !init_count_next[5];
  assign kill_new_next = kill_valid && !kill_taken_next;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      service_valid <= 1'b1;
      service_kind <= OP_INIT;
      service_source <= '0;
      service_sequence <= '0;
    end else if (init_pending_next) begin
      service_valid <= 1'b1;
      service_kind <= OP_INIT;
      service_source <= init_count_next[4:0];
      service_sequence <= '0;
    end else if (kill_new_next) begin
      service_valid <= 1'b1;
      service_kind <= OP_KILL;
      service_source <= kill_source;
      service_sequence <= kill_sequence;
    end else begin
      service_valid <= expire_valid_next;
      service_kind <= OP_EXPIRE;
      service_source <= expire_next_source;
      service_sequence <= '0;
    end
  end

  assign take_service = s2_free && service_valid;
  assign take_cell = s2_free && !service_valid && read_valid;
  assign take_init = take_service && service_kind == OP_INIT;
  assign take_kill = take_service && service_kind == OP_KILL;
  assign take_expire = take_service && service_kind == OP_EXPIRE;
  assign read_taken = take_cell;
  assign read_done = s2_done && s2_kind == OP_CELL;

  // state lookup
  // the lookup works on flops only: the table, and the decision in the
  // context stage that the table has yet to take. the decision now being
  // made is applied in the decide stage, from the context stage registers
  assign lookup_source = service_valid ? service_source : read_header[29:25];
  assign lookup_sequence = service_valid ? service_sequence : read_header[24:9];
  assign lookup_pending = s3_update && s3_source == lookup_source;
  assign lookup_follow = s2_update && s2_source == lookup_source;
  assign mark_all = fab_reset_in_core || (s2_valid && s2_kind == OP_CELL && !s2_crc_ok);

  always_comb begin
    lookup_state = lookup_pending ? s3_state : state_table[lookup_source];
    lookup_current = lookup_pending ? s3_sequence : sequence_table[lookup_source];
    lookup_equal = lookup_pending ? s3_sequence == lookup_sequence
                                  : sequence_table[lookup_source] == lookup_sequence;
    lookup_count = lookup_pending ? s3_count : count_table[lookup_source];
    lookup_full = lookup_pending ? s3_count == 8'd255 : count_table[lookup_source] == 8'd255;
    lookup_bank = lookup_pending ? s3_next_bank : bank_table[lookup_source];
    lookup_expired = !(lookup_pending && s3_seen) && age_table[lookup_source] == 2'd2;
    lookup_equal_own = s2_sequence == lookup_sequence;
    lookup_equal_current = s2_current == lookup_sequence;
  end

  // decide stage registers
  // an operation that stays writes its own resolved values back
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= take_service || take_cell;
    end
  end

  always_comb begin
    s2_held_state = s2_proceed && decide_step ? next_state : s2_state;
    if (mark_all) begin
      s2_held_state = mark(s2_held_state);
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2_free) begin
      s2_kind <= service_valid ? service_kind : OP_CELL;
      s2_source <= lookup_source;
      s2_sequence <= lookup_sequence;
      s2_last <= !service_valid && read_header[8];
      s2_bytes <= service_valid ? 6'd0 : read_header[7:2];
      s2_crc_ok <= check_crc_ok;
      s2_owned <= check_owned;
      s2_format_ok <= check_format_ok;
      s2_follow <= {5{lookup_follow}};
      s2_marked <= mark_all;
      s2_stored_state <= lookup_state;
      s2_stored_current <= lookup_current;
      s2_stored_equal <= lookup_equal;
      s2_equal_own <= lookup_equal_own;
      s2_equal_current <= lookup_equal_current;
      s2_stored_count <= lookup_count;
      s2_stored_full <= lookup_full;
      s2_stored_bank <= lookup_bank;
      s2_stored_expired <= lookup_expired;
    end else begin
      s2_follow <= '0;
      s2_marked <= 1'b0;
      s2_stored_state <= s2_held_state;
      s2_stored_current <= s2_current;
      s2_stored_equal <= s2_equal;
      s2_stored_count <= s2_count;
      s2_stored_full <= s2_count_full;
      s2_stored_bank <= s2_bank;
      s2_stored_expired <= s2_expired;
    end
  end

  // the previous operation's decision, when it was for the same source
  // the select is held in five equal flops to spread its load
  always_comb begin
    s2_state = s2_follow[0] ? s3_state : s2_stored_state;
    if (s2_marked) begin
      s2_state = mark(s2_state);
    end
    s2_equal = s2_follow[0] ? (s3_sequence_own ? s2_equal_own : s2_equal_current) : s2_stored_equal;
    s2_count = s2_follow[1] ? s3_count : s2_stored_count;
    s2_count_full = s2_follow[1] ? s3_count == 8'd255 : s2_stored_full;
    s2_expired = s2_stored_expired && !(s2_follow[1] && s3_seen);
    s2_bank = s2_follow[2] ? s3_next_bank : s2_stored_bank;
    s2_current = s2_follow[3] ? s3_sequence : s2_stored_current;
  end

  // slot choice
  // the offers are compared with both possible tail banks before the select
  assign usable_stored[0] = offer_valid[0] && offer_slot[0][10:8] != s2_stored_bank;
  assign usable_stored[1] = offer_valid[1] && offer_slot[1][10:8] != s2_stored_bank;
  assign usable_follow[0] = offer_valid[0] && offer_slot[0][10:8] != s3_next_bank;
  assign usable_follow[1] = offer_valid[1] && offer_slot[1][10:8] != s3_next_bank;
  assign usable = s2_follow[2] ? usable_follow : usable_stored;
  assign slot_found = usable != 2'b00;

  // with both offers usable, the one in the tail bank of the next cell's
  // source is taken, so that the offer left over suits that cell. a stale
  // bank costs one cycle at most
  assign coming_bank = s3_update && s3_source == read_header[29:25] ? s3_next_bank
                                                                    : bank_table[read_header[29:25]];
  assign keep_second = usable == 2'b11 && s2_source != read_header[29:25]
                       && offer_slot[1][10:8] == coming_bank;

  assign s2_open = is_open(s2_state);
  assign s2_dropping = (s2_state == STATE_DROPPING || s2_state == STATE_TOO_LONG) && s2_equal;
  assign s2_fresh = s2_state == STATE_IDLE
                    || ((s2_state == STATE_DROPPING || s2_state == STATE_TOO_LONG) && !s2_equal);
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

  // stall
  // the wait is worked out for the stored values and for the previous
  // decision alike, and the follow select comes last, because the wait
  // reaches every stage register. only an operation that pushes a report
  // waits for report room
  function automatic logic [1:0] hold(input source_state_t state, input logic equal, input logic full,
                                      input logic slot_ok, input logic timed_out);
    logic good;
    logic first;
    logic fresh;
    logic needs;
    logic reports;
    good = s2_kind == OP_CELL && s2_crc_ok && s2_owned;
    first = good && is_open(state) && (state == STATE_RESYNC_PENDING || !equal);
    fresh = state == STATE_IDLE || ((state == STATE_DROPPING || state == STATE_TOO_LONG) && !equal);
    needs = good && !first && s2_format_ok && ((state == STATE_ACTIVE && !full) || (fresh && admit_ok));
    case (s2_kind)
      OP_CELL: begin
        if (!good) begin
          reports = 1'b0;
        end else if (first) begin
          reports = 1'b1;
        end else if (state == STATE_RESYNC || state == STATE_RESYNC_REPORTED) begin
          reports = s2_last && (state == STATE_RESYNC || !equal);
        end else if ((state == STATE_DROPPING || state == STATE_TOO_LONG) && equal) begin
          reports = 1'b0;
        end else begin
          reports = !(needs && slot_ok) || s2_last;
        end
      end
      OP_KILL:   reports = is_open(state) && equal;
      OP_EXPIRE: reports = is_open(state) && timed_out;
      default:   reports = 1'b0;
    endcase
    return {first, (reports && !report_room) || (needs && !queue_room) || init_wait
                   || (needs && !slot_ok && (slots_plenty || (slots_some && !wait_expired)))};
  endfunction

  assign hold_stored = hold(s2_marked ? mark(s2_stored_state) : s2_stored_state, s2_stored_equal,
                            s2_stored_full, usable_stored != 2'b00, s2_stored_expired);
  assign hold_follow = hold(s2_marked ? mark(s3_state) : s3_state,
                            s3_sequence_own ? s2_equal_own : s2_equal_current, s3_count == 8'd255,
                            usable_follow != 2'b00, s2_stored_expired && !s3_seen);
  assign {s2_step, s2_wait} = s2_follow[4] ? hold_follow : hold_stored;

  assign s2_go = !s2_wait;
  assign s2_proceed = s2_valid && s2_go;
  assign s2_done = s2_proceed && !s2_step;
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

  assign next_state_marked = mark_all ? mark(next_state) : next_state;

  // state table
  // a decision is written from the context stage registers, a cycle after
  // it is made, so that the late stall reaches no table flop. the table is
  // loaded from its own copies of those registers, which keeps its load off
  // the copies that feed the decide stage
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      selected[i] = s3_update && s3_entry[i];
      state_update[i] = selected[i] ? s3_table_state : state_table[i];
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
      end else if (selected[i] && s3_seen) begin
        age_table[i] <= '0;
      end else if (timeout_tick && age_table[i] != 2'd2) begin
        age_table[i] <= age_table[i] + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (selected[i]) begin
        sequence_table[i] <= s3_table_sequence;
        count_table[i] <= s3_table_count;
        bank_table[i] <= s3_table_bank;
      end
    end
  end

  // context stage registers
  // A report made without a cell carries the stamp of the plane's last cell,
  // which may be old on an idle plane, so the stamp's age is kept up here.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_busy <= 1'b0;
      stage_stamp <= '0;
      stage_stale <= 1'b0;
    end else begin
      stage_busy <= s2_valid && s2_kind == OP_CELL;
      if (s2_valid && s2_kind == OP_CELL) begin
        stage_stamp <= read_stamp;
        stage_stale <= read_stale;
      end else if (stamp_stale(stage_stamp, stamp_now)) begin
        stage_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s3_write <= 1'b0;
      s3_enqueue <= 1'b0;
      s3_report <= 1'b0;
      s3_forward <= '0;
      s3_init_last <= 1'b0;
      s3_update <= 1'b0;
    end else begin
      s3_write <= s2_proceed && decide_write;
      s3_enqueue <= s2_proceed && decide_enqueue;
      s3_report <= s2_proceed && decide_report;
      s3_forward <= {2{s2_proceed && s3_write && s3_source == s2_source}};
      s3_init_last <= s2_proceed && s2_kind == OP_INIT && s2_source == 5'd31;
      s3_update <= s2_update;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_source <= s2_source;
    s3_entry <= 32'd1 << s2_source;
    s3_bank <= s2_bank;
    s3_slot <= decide_slot;
    s3_head <= decide_head;
    s3_tail_take <= decide_tail_take;
    s3_seen <= decide_seen;
    s3_state <= next_state_marked;
    s3_count <= next_count;
    s3_sequence <= next_sequence;
    s3_sequence_own <= next_sequence_own;
    s3_next_bank <= next_bank;
    s3_table_state <= next_state_marked;
    s3_table_sequence <= next_sequence;
    s3_table_count <= next_count;
    s3_table_bank <= next_bank;
    s3_kind <= decide_kind;
    s3_last <= s2_last;
    s3_bytes <= s2_bytes;
    s3_data <= read_payload;
  end

  // context read-modify-write
  // the macro is read in every cycle that holds an operation, so the read
  // at the edge where it proceeds is the one used. read data is the old word
  // when the previous operation writes the same source at that edge, so
  // that word comes from the forwarding registers instead
  rru_sram_ctx u_context (
    .clk          (core_clk),
    .read         (s2_valid),
    .read_address (s2_source),
    .read_data    (context_read),
    .write        (s3_write),
    .write_address(s3_source),
    .write_data   (context_write)
  );

  // the forward select is held in two equal flops, one for head and one for
  // tail, to shorten the context loop
  assign context_head = s3_forward[0] ? forward_head : context_read[10:0];
  assign context_tail = s3_forward[1] ? forward_tail : context_read[21:11];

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
  // the entry is claimed as the cell leaves the decide stage, so that the
  // arbiter sees it while its word is filled
  assign entry_claim = s2_proceed && decide_enqueue;
  assign entry_bank = s2_bank;
  assign entry_fill = s3_enqueue;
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
  assign report_data.stamp = stage_stamp;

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

  // checks wait for the first reset, because the flops hold anything before it
  bit checking;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      checking <= 1'b1;
    end
  end

  one_take: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    offer_take != 2'b11 && (offer_take & ~offer_valid) == 2'b00);

  // two offers lie in two banks, so one of them always suits the cell
  slot_from_pair: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !s2_valid || s2_kind == OP_INIT || offer_valid != 2'b11 || slot_found);

  // the tail bank in the state flops matches the tail read from the macro
  bank_of_tail: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !entry_fill || entry_data.slot[10:8] == s3_bank);

  // the early stall agrees with the decision
  stall_agrees: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    !s2_valid || (s2_step == decide_step
                  && s2_wait == ((decide_report && !report_room) || slot_wait
                                 || (needs_slot && !queue_room) || init_wait)));

  take_by_bank: assert property (@(posedge core_clk) disable iff (!checking || core_reset !== 1'b0)
    offer_take == 2'b00 || s2_kind == OP_INIT || decide_slot[10:8] != s2_bank);

endmodule
