-- reorder manager of release 2.3, one rule firing per core cycle

const
  SOURCES: 2;
  PACKETS: 9;
  OTHER_PACKETS: 2;
  DISORDER: 3;
  WINDOW: 8;
  CROWD_AT: 1;
  DEPTH: 4;
  OUTPUT_DEPTH: 15;
  DISCARD_DEPTH: 12;
  HOLD_DEPTH: 2;

  -- egress, which holds a waiting packet back for at most EGRESS_HOLD cycles in a row
  EGRESS_STALLS: true;
  EGRESS_HOLD: 6;
  EGRESS_SLOWEST: false;

  -- a smaller sender for counterexample runs: sequences at most this far ahead
  SENDER_AHEAD: 2;
  SOURCE_ON_OWN_PLANE: false;

  -- a further source on each plane whose every packet is discarded at ingress; such a source never
  -- adopts a sequence, so its reports only take a release or discard queue entry
  DISCARDING: false;

  -- each plane's path holds one more report between its port and its head, which reaches the head
  -- at any later time, so one plane's reports can lag the other's without bound
  LAG: false;

  -- the sender may lose one packet of source 0 at ingress, whose report then never comes
  LOST: false;

  -- the sender may complete one packet of source 0 a whole window ahead of its oldest incomplete
  -- one, beyond the limit, so that the window may drop it
  EARLY: false;

  -- fixes of release 2.1, each of which can be switched off
  CROWD_WAIT: true;
  CROWD_JUMP: true;
  STORE_PAIR: true;
  PLANE_TURN_KEPT: true;

  -- fixes of release 2.2
  GAP_ON_HANDOFF: true;
  TIE_TURN: true;
  JUMP_TURN: true;

  -- fixes of release 2.3
  HOLD: true;
  DISCARD_SHARE: true;

  -- a plane head whose hold is short of room neither blocks a report of its source at the other
  -- head nor keeps the tie turn, since the hold may wait for that other head to move
  TIE_SKIPS_FULL_HOLD: true;

  -- while the expected entry is empty and has been in no hold since it became expected, a report
  -- beyond the window passes its own plane's held reports. Off, a discard beyond the window with
  -- the expected entry empty marks its source missing, as before
  EXPECTED_UNHELD: true;

  -- an error where that pass changes a report's outcome, to show that a run reaches it
  SHOW_OWN_PLANE_PASS: false;

  -- the overtaking and jump bounds as errors
  BOUNDS: true;

  -- a plane head of a checked source that waits more than this many cycles is an error (0: off)
  WAIT_BOUND: 0;

type
  plane_t: 0..1;
  lane_t: 0..1;
  bank_t: 0..1;
  source_t: 0..SOURCES-1;
  reporter_t: 0..SOURCES+1;
  sequence_t: 0..PACKETS-1;
  number_t: 0..PACKETS+WINDOW;
  slot_t: 0..DEPTH-1;
  address_t: 0..WINDOW/2-1;
  hold_slot_t: 0..HOLD_DEPTH-1;

  -- older counts the reports of the other plane that reached their port before this one and are
  -- still in its path, its report stage or its hold, which is what the stamps compare; plane and
  -- injected are kept in the report lanes only
  report_t: record
    valid: boolean;
    source: reporter_t;
    sequence: sequence_t;
    older: 0..HOLD_DEPTH+3;
    plane: plane_t;
    injected: boolean;
  end;

  item_t: record
    valid: boolean;
    discard: boolean;
    source: source_t;
    sequence: sequence_t;
  end;

  window_t: record
    expected: 0..PACKETS;
    map: array [0..WINDOW-1] of boolean;
  end;

  entry_state_t: enum { FREE, KEPT, HELD };

  entry_t: record
    state: entry_state_t;
    source: source_t;
    sequence: sequence_t;
  end;

  bank_state_t: record
    entry: array [slot_t] of entry_t;
    store_room: boolean;
    macro: array [source_t] of array [address_t] of -1..PACKETS-1;
  end;

  sender_t: record
    low: 0..PACKETS;
    ahead: array [1..DISORDER-1] of boolean;
  end;

  hand_off_t: enum { NOTHING, RELEASE_ITEM, DISCARD_ITEM };

var
  -- plane paths
  transit: array [plane_t] of report_t;
  head: array [plane_t] of report_t;

  -- acceptance
  plane_above: 0..2;
  room: boolean;
  report_room: boolean;
  report_room_two: boolean;
  tie_turn: plane_t;
  passed: array [plane_t] of 0..1;
  waited: array [plane_t] of 0..WAIT_BOUND;

  -- hold storage
  hold: array [plane_t] of array [hold_slot_t] of report_t;
  unheld: array [source_t] of boolean;
  missing: array [source_t] of boolean;

  -- report stage and windows
  lane: array [lane_t] of report_t;
  window: array [source_t] of window_t;

  -- release and window macros
  source_above: 0..SOURCES;
  release_gap: 0..7;
  jump_turn: plane_t;
  jumped: array [plane_t] of 0..1;
  s2_valid: boolean;
  s2_source: source_t;
  s3: item_t;
  second: item_t;
  bank: array [bank_t] of bank_state_t;

  -- release and discard queues, and the hand-off to the egress reader
  held: 0..OUTPUT_DEPTH;
  newer_kept: boolean;
  discards: 0..DISCARD_DEPTH;
  offered: hand_off_t;
  discard_busy: boolean;
  since_discard: 0..3;
  stall: 0..EGRESS_HOLD;

  -- sender and checks
  sender: array [source_t] of sender_t;
  released: array [source_t] of 0..PACKETS;
  gone: array [sequence_t] of boolean;
  losses: 0..1;
  early: -1..PACKETS-1;


function budget(x: source_t): 0..PACKETS;
begin
  if x = 0 then return PACKETS; else return OTHER_PACKETS; endif;
end;

function address_of(s: sequence_t): address_t;
begin
  return (s % WINDOW) / 2;
end;

-- source 0's packets lost at ingress, and those dropped because one was
function gone_at(x: source_t; s: number_t): boolean;
begin
  return x = 0 & s < PACKETS & gone[s];
end;

-- sender state: every sequence below low is complete, ahead[i] marks low + i, and early is the one
-- packet sent beyond the limit
function reported(x: source_t; s: number_t): boolean;
begin
  if x = 0 & s = early then
    return true;
  elsif s < sender[x].low then
    return true;
  elsif s - sender[x].low >= 1 & s - sender[x].low < DISORDER then
    return sender[x].ahead[s - sender[x].low];
  else
    return false;
  endif;
end;

-- a packet completes at most DISORDER - 1 sequences ahead of its source's oldest incomplete one
function legal(x: source_t; k: 0..DISORDER-1): boolean;
begin
  return sender[x].low + k < budget(x) & (k = 0 | !sender[x].ahead[k])
         & !(x = 0 & sender[x].low + k = early);
end;

procedure mark_reported(x: source_t; s: sequence_t);
var more: boolean;
begin
  if s = sender[x].low then
    more := true;
    while more do
      more := sender[x].ahead[1] | x = 0 & sender[x].low + 1 = early;
      for i: 1..DISORDER-1 do
        if i < DISORDER - 1 then
          sender[x].ahead[i] := sender[x].ahead[i + 1];
        else
          sender[x].ahead[i] := false;
        endif;
      endfor;
      sender[x].low := sender[x].low + 1;
    endwhile;
  else
    sender[x].ahead[s - sender[x].low] := true;
  endif;
end;

function hold_fill(p: plane_t): 0..HOLD_DEPTH;
var fill: 0..HOLD_DEPTH;
begin
  fill := 0;
  for i: hold_slot_t do
    if hold[p][i].valid then fill := fill + 1; endif;
  endfor;
  return fill;
end;

-- a plane gets no grant while its hold has fewer than two free entries
function hold_full(p: plane_t): boolean;
begin
  return HOLD & hold_fill(p) > HOLD_DEPTH - 2;
end;

function path_fill(p: plane_t): 0..2;
var fill: 0..2;
begin
  fill := 0;
  if head[p].valid then fill := fill + 1; endif;
  if transit[p].valid then fill := fill + 1; endif;
  return fill;
end;

function same(r: report_t; x: source_t; s: sequence_t): boolean;
begin
  return r.valid & r.source = x & r.sequence = s;
end;

function on_its_way(x: source_t; s: sequence_t): boolean;
begin
  for p: plane_t do
    if same(head[p], x, s) | same(transit[p], x, s) then return true; endif;
    for i: hold_slot_t do
      if same(hold[p][i], x, s) then return true; endif;
    endfor;
  endfor;
  for l: lane_t do
    if same(lane[l], x, s) then return true; endif;
  endfor;
  return false;
end;

-- no report of the source anywhere between its port and the report stage's outcome
function quiet(x: source_t): boolean;
begin
  for p: plane_t do
    if head[p].valid & head[p].source = x | transit[p].valid & transit[p].source = x then
      return false;
    endif;
    for i: hold_slot_t do
      if hold[p][i].valid & hold[p][i].source = x then return false; endif;
    endfor;
  endfor;
  for l: lane_t do
    if lane[l].valid & lane[l].source = x then return false; endif;
  endfor;
  return true;
end;

function crowded(x: reporter_t): boolean;
begin
  if x >= SOURCES then return false; endif;
  return window[x].map[0] & exists i: CROWD_AT..WINDOW-1 do window[x].map[i] endexists;
end;

-- free discard queue entries after the reports in the report stage, each of which may discard
function discard_spare(): -2..DISCARD_DEPTH;
var spare: -2..DISCARD_DEPTH;
begin
  spare := DISCARD_DEPTH - discards;
  for l: lane_t do
    if lane[l].valid then spare := spare - 1; endif;
  endfor;
  return spare;
end;

-- the hold's head is ready once no older report of the other plane is left (or, without
-- EXPECTED_UNHELD, its source is marked missing) and its source's window has moved or cannot move,
-- and the outcome of its last injection is known
function hold_ready(r: plane_t): boolean;
var h: report_t;
var distance: -PACKETS..PACKETS;
begin
  if !HOLD | !hold[r][0].valid then
    return false;
  endif;
  if lane[1].valid & lane[1].injected & lane[1].plane = r then
    return false;
  endif;
  h := hold[r][0];
  if h.older > 0 & (EXPECTED_UNHELD | !missing[h.source]) then
    return false;
  endif;
  distance := h.sequence - window[h.source].expected;
  return !window[h.source].map[0] | distance >= 0 & distance < WINDOW;
end;

function injectable(r: plane_t): boolean;
begin
  return hold_ready(r) & report_room_two & bank[hold[r][0].sequence % 2].store_room
         & (!DISCARD_SHARE | discard_spare() >= 1);
end;

-- a plane head of a source whose held report is ready waits, so that one source never has two
-- reports in the report stage
function head_of_hold(p: plane_t): boolean;
begin
  return exists q: plane_t do hold_ready(q) & hold[q][0].source = head[p].source endexists;
end;

-- a report in the report stage has an older one in another plane's path, report stage or hold,
-- or, unless it was injected, any report in its own plane's hold
function older_elsewhere(r: report_t): boolean;
begin
  return r.older > 0 | !r.injected & hold_fill(r.plane) > 0;
end;

-- while its expected entry is empty and in no hold, a report of a checked source waits only for
-- the other plane's older reports
function waits_older(r: report_t): boolean;
begin
  if EXPECTED_UNHELD & unheld[r.source] & !window[r.source].map[0] then
    return r.older > 0;
  endif;
  return older_elsewhere(r);
end;

function skips_tie(p: plane_t): boolean;
begin
  return TIE_SKIPS_FULL_HOLD & hold_full(p);
end;

-- acceptance. A checked source's report needs room for a release and for a window discard, and a
-- discarded report keeps two discard entries spare, counting the lane already filled in this cycle
function request_plane(p: plane_t; claimed: 0..1): boolean;
var tie: boolean;
begin
  if !head[p].valid then
    return false;
  endif;
  if hold_full(p) then
    return false;
  endif;
  if head[p].source < SOURCES then
    if !report_room | !bank[head[p].sequence % 2].store_room then
      return false;
    endif;
    if CROWD_WAIT & release_gap != 7 & crowded(head[p].source) then
      return false;
    endif;
    if DISCARD_SHARE & discard_spare() < 1 + claimed then
      return false;
    endif;
    if head_of_hold(p) then
      return false;
    endif;
  elsif DISCARD_SHARE then
    if discard_spare() < 2 + claimed then
      return false;
    endif;
  elsif !report_room then
    return false;
  endif;

  -- of two plane heads of one source the tie turn's goes first (plane 0 in release 2.1)
  tie := head[1 - p].valid & head[1 - p].source = head[p].source & !skips_tie(1 - p);
  if !tie then
    return true;
  elsif TIE_TURN then
    return tie_turn = p;
  else
    return p = 0;
  endif;
end;

-- round robin: the lowest request above the last grant, else the lowest
function first_plane(claimed: 0..1): -1..1;
begin
  if plane_above <= 1 & request_plane(1, claimed) then return 1; endif;
  if request_plane(0, claimed) then return 0; endif;
  if request_plane(1, claimed) then return 1; endif;
  return -1;
end;

function request_source(x: source_t): boolean;
begin
  return window[x].map[0] & room;
end;

function granted_source(): -1..SOURCES-1;
begin
  for x: source_t do
    if x >= source_above & request_source(x) then return x; endif;
  endfor;
  for x: source_t do
    if request_source(x) then return x; endif;
  endfor;
  return -1;
end;

function head_crowded(p: plane_t): boolean;
begin
  return head[p].valid & crowded(head[p].source);
end;

-- the release turn jumps to a crowded source whose report waits at a plane head, of two such
-- heads the jump turn's (plane 0 in release 2.1)
function jump_plane(): -1..1;
begin
  if !CROWD_JUMP then return -1; endif;
  if head_crowded(0) & head_crowded(1) & JUMP_TURN then return jump_turn; endif;
  if head_crowded(0) then return 0; endif;
  if head_crowded(1) then return 1; endif;
  return -1;
end;

-- the item shown to the egress reader stays until taken. A discard goes only with no other discard
-- in the egress and, while releases wait, after three releases
function hand_off(): hand_off_t;
var releases: boolean;
begin
  releases := held > 0 | newer_kept;
  if !DISCARD_SHARE then
    if releases then return RELEASE_ITEM; else return NOTHING; endif;
  endif;
  if offered != NOTHING then
    return offered;
  endif;
  if discards > 0 & !discard_busy & (!releases | since_discard = 3) then
    return DISCARD_ITEM;
  endif;
  if releases then return RELEASE_ITEM; endif;
  return NOTHING;
end;

-- a packet lost at ingress, or dropped because one was, is skipped
procedure release(x: source_t; s: sequence_t);
begin
  while released[x] < s & gone_at(x, released[x]) do
    released[x] := released[x] + 1;
  endwhile;
  assert s = released[x] "a source is released out of order";
  released[x] := released[x] + 1;
end;

-- a source whose packets all fit in one window never leaves it, so its reports need no count
function ordered(x: reporter_t): boolean;
begin
  return HOLD & x < SOURCES & budget(x) > WINDOW;
end;

-- a report of plane q has left for good: the injected one from its hold's head, the oldest of its
-- plane, or one taken from its head, which only that plane's held reports are older than
procedure forget_older(var r: report_t; from_hold: boolean; from_head: boolean; held_before: 0..HOLD_DEPTH);
var fewer: 0..2;
begin
  if r.valid & ordered(r.source) then
    fewer := 0;
    if from_hold & r.older > 0 then fewer := fewer + 1; endif;
    if from_head & r.older > held_before then fewer := fewer + 1; endif;
    r.older := r.older - fewer;
  endif;
end;

function finished(): boolean;
begin
  for x: source_t do
    if !forall s: sequence_t do s < released[x] | s >= budget(x) | gone_at(x, s) endforall then
      return false;
    endif;
  endfor;
  return !s2_valid & !s3.valid & !second.valid & held = 0 & !newer_kept & discards = 0
         & offered = NOTHING & !discard_busy
         & forall b: bank_t do forall i: slot_t do bank[b].entry[i].state = FREE endforall endforall;
end;

-- a workload's start; the tie turn carries over from the one before
procedure reset();
begin
  undefine transit;
  undefine head;
  undefine hold;
  undefine lane;
  undefine window;
  undefine bank;
  undefine s2_source;
  undefine s3;
  undefine second;
  undefine sender;
  for p: plane_t do
    transit[p].valid := false;
    head[p].valid := false;
    lane[p].valid := false;
    for i: hold_slot_t do
      hold[p][i].valid := false;
    endfor;
  endfor;
  for x: source_t do
    window[x].expected := 0;
    for i: 0..WINDOW-1 do
      window[x].map[i] := false;
    endfor;
    sender[x].low := 0;
    for i: 1..DISORDER-1 do
      sender[x].ahead[i] := false;
    endfor;
    released[x] := 0;
    unheld[x] := false;
    missing[x] := false;
  endfor;
  for s: sequence_t do
    gone[s] := false;
  endfor;
  losses := 0;
  early := -1;
  for b: bank_t do
    for i: slot_t do
      bank[b].entry[i].state := FREE;
    endfor;
    bank[b].store_room := true;
    for x: source_t do
      for a: address_t do
        bank[b].macro[x][a] := -1;
      endfor;
    endfor;
  endfor;
  plane_above := 2;
  source_above := SOURCES;
  release_gap := 0;
  jump_turn := 0;
  for p: plane_t do
    passed[p] := 0;
    jumped[p] := 0;
    waited[p] := 0;
  endfor;
  stall := 0;
  room := true;
  report_room := true;
  report_room_two := true;
  s2_valid := false;
  s3.valid := false;
  second.valid := false;
  held := 0;
  newer_kept := false;
  discards := 0;
  offered := NOTHING;
  discard_busy := false;
  since_discard := 3;
end;

-- a report enters plane p's path at its port
procedure enter(p: plane_t; x: reporter_t; s: sequence_t);
var r: report_t;
begin
  undefine r;
  r.valid := true;
  r.source := x;
  r.sequence := s;
  if ordered(x) then
    r.older := path_fill(1 - p) + hold_fill(1 - p);
    for l: lane_t do
      if lane[l].valid & lane[l].plane = 1 - p & !lane[l].injected then
        r.older := r.older + 1;
      endif;
    endfor;
  endif;
  if LAG then
    transit[p] := r;
  else
    head[p] := r;
  endif;
end;

function path_free(p: plane_t): boolean;
begin
  if LAG then return !transit[p].valid; else return !head[p].valid; endif;
end;


-- the tie turn starts at either plane
ruleset turn: plane_t do
startstate
begin
  reset();
  if !TIE_TURN then
    undefine tie_turn;
  else
    tie_turn := turn;
  endif;
end;
end;


-- of two holds whose heads can be injected in one cycle either may go first, which covers the
-- RTL's turn without keeping it
ruleset ready: boolean; pick: plane_t do
rule "core cycle"
  (ready | EGRESS_STALLS & hand_off() != NOTHING & stall < EGRESS_HOLD)
  & !(EGRESS_SLOWEST & ready & hand_off() != NOTHING & stall < EGRESS_HOLD)
  & (pick = 0 | injectable(0) & injectable(1))
==>
var any_request: boolean;
var inject: -1..1;
var first: -1..1;
var other: -1..1;
var accepts: 0..2;
var release_accepts: 0..2;
var next_lane: array [lane_t] of report_t;
var grant: -1..SOURCES-1;
var jump_from: -1..1;
var both_crowded: boolean;
var jump: -1..SOURCES-1;
var pair: array [bank_t] of boolean;
var offer_parity: array [lane_t] of -1..1;
var straight: array [lane_t] of boolean;
var store: array [lane_t] of boolean;
var discard: array [lane_t] of boolean;
var keep: array [lane_t] of boolean;
var x: source_t;
var distance: -PACKETS..PACKETS;
var in_flight: boolean;
var advance: boolean;
var next_window: array [source_t] of window_t;
var next_unheld: array [source_t] of boolean;
var next_missing: array [source_t] of boolean;
var next_hold: array [plane_t] of array [hold_slot_t] of report_t;
var fill: 0..DEPTH+2;
var s2_sequence: sequence_t;
var lookup: boolean;
var hit: -1..DEPTH-1;
var drain: -1..DEPTH-1;
var data: -1..PACKETS-1;
var free: array [lane_t] of -1..DEPTH-1;
var offer: array [lane_t] of boolean;
var slot: -1..DEPTH-1;
var next_bank: array [bank_t] of bank_state_t;
var shown: hand_off_t;
var pop: boolean;
var pop_discard: boolean;
var place: 0..OUTPUT_DEPTH+3;
var new_discards: 0..2;
var newer_valid: boolean;
var pending: 0..6;
var late: 0..3;
var total: 0..OUTPUT_DEPTH+9;
var count: 0..HOLD_DEPTH;
var gone_from_hold: array [plane_t] of boolean;
var gone_from_head: array [plane_t] of boolean;
var held_before: array [plane_t] of 0..HOLD_DEPTH;
begin
  -- injection from a hold into the second lane, one plane a cycle
  inject := -1;
  if injectable(pick) then
    inject := pick;
  elsif injectable(1 - pick) then
    inject := 1 - pick;
  endif;

  -- acceptance, the second lane only with room for two and no injection
  any_request := request_plane(0, 0) | request_plane(1, 0);
  first := first_plane(inject != -1 ? 1 : 0);
  other := -1;
  if first != -1 & inject = -1 & report_room_two & request_plane(1 - first, 1) then
    other := 1 - first;
  endif;
  accepts := 0;
  release_accepts := 0;
  for l: lane_t do
    undefine next_lane[l];
    next_lane[l].valid := false;
    offer_parity[l] := -1;
  endfor;
  if first != -1 then
    next_lane[0] := head[first];
    next_lane[0].plane := first;
    next_lane[0].injected := false;
  endif;
  if other != -1 then
    next_lane[1] := head[other];
    next_lane[1].plane := other;
    next_lane[1].injected := false;
  elsif inject != -1 then
    next_lane[1] := hold[inject][0];
    next_lane[1].plane := inject;
    next_lane[1].injected := true;
  endif;
  for l: lane_t do
    if next_lane[l].valid then
      accepts := accepts + 1;
      if next_lane[l].source < SOURCES then
        release_accepts := release_accepts + 1;
        offer_parity[l] := next_lane[l].sequence % 2;
      endif;
    endif;
  endfor;

  -- two completions of one parity taken together close that macro's queue for a cycle
  for b: bank_t do
    pair[b] := offer_parity[0] = b & offer_parity[1] = b;
  endfor;

  -- release choice, from registers
  grant := granted_source();
  jump_from := jump_plane();
  both_crowded := head_crowded(0) & head_crowded(1);
  if jump_from != -1 then
    jump := head[jump_from].source;
  else
    jump := -1;
  endif;

  -- a crowded plane head sees at most one jump to the other plane's source before one to its own
  for p: plane_t do
    if !head_crowded(p) then
      jumped[p] := 0;
    elsif jump = head[p].source then
      jumped[p] := 0;
    else
      assert !BOUNDS | jumped[p] = 0 "a crowded plane head waits beyond the jump bound";
      jumped[p] := 1;
    endif;
  endfor;

  -- with the tie turn a waiting plane head is passed by at most one report of its source from the
  -- other plane, counted while its hold has room, and the turn's own head is never passed
  for p: plane_t do
    if skips_tie(p) then
      passed[p] := 0;
    elsif head[p].valid & first != p & other != p
          & (first = 1 - p | other = 1 - p) & head[1 - p].source = head[p].source then
      assert !BOUNDS | passed[p] = 0 "a plane head is passed beyond the overtaking bound";
      passed[p] := 1;
    endif;
    if TIE_TURN & tie_turn = p & head[p].valid & !skips_tie(p) then
      assert !(head[1 - p].valid & head[1 - p].source = head[p].source & (first = 1 - p | other = 1 - p))
             "a report of its source passes the plane head that holds the tie turn";
    endif;
  endfor;

  -- a checked plane head waits a bounded time
  for p: plane_t do
    if WAIT_BOUND > 0 & head[p].valid & head[p].source < SOURCES & first != p & other != p then
      assert waited[p] < WAIT_BOUND "a plane head waits beyond the wait bound";
      waited[p] := waited[p] + 1;
    else
      waited[p] := 0;
    endif;
  endfor;

  -- report stage: window compare, and the hold for a report beyond its window
  next_window := window;
  next_missing := missing;

  -- the flag is set in a cycle that starts with every hold empty. A source that never leaves its
  -- window keeps it clear, to keep the search small
  for y: source_t do
    next_unheld[y] := unheld[y]
                      | EXPECTED_UNHELD & ordered(y) & forall q: plane_t do hold_fill(q) = 0 endforall;
  endfor;
  assert !(lane[0].valid & lane[1].valid & lane[0].source = lane[1].source)
         "both lanes hold one source";
  for l: lane_t do
    straight[l] := false;
    store[l] := false;
    discard[l] := false;
    keep[l] := false;
    if lane[l].valid & lane[l].source >= SOURCES then
      discard[l] := true;
    elsif lane[l].valid then
      x := lane[l].source;
      distance := lane[l].sequence - window[x].expected;
      in_flight := s2_valid & s2_source = x;
      if distance >= 0 & distance < WINDOW then
        straight[l] := distance = 0 & !window[x].map[0] & !in_flight & room;
        discard[l] := window[x].map[distance];
        store[l] := !discard[l] & !straight[l];
        next_window[x].map[distance] := true;
      elsif HOLD & (EXPECTED_UNHELD | !missing[x])
            & (waits_older(lane[l]) | distance >= WINDOW & distance < 2 * WINDOW & window[x].map[0]) then
        keep[l] := true;
      else
        discard[l] := true;
        assert !(SHOW_OWN_PLANE_PASS & HOLD & EXPECTED_UNHELD & older_elsewhere(lane[l]))
               "a report passes its own plane's held reports";
        if HOLD & !EXPECTED_UNHELD
           & distance >= WINDOW & distance < 2 * WINDOW & !window[x].map[0] then
          next_missing[x] := true;
        endif;
      endif;
      assert !discard[l] | distance >= WINDOW & gone_at(x, window[x].expected)
             | x = 0 & lane[l].sequence = early
             "a completion of a legal sender is discarded (DROP_WINDOW)";
      if discard[l] then
        gone[lane[l].sequence] := true;
      endif;
    endif;
  endfor;

  -- window advance, by a release grant or a straight release
  for y: source_t do
    advance := grant = y;
    for l: lane_t do
      if lane[l].valid & lane[l].source = y & straight[l] then
        assert !advance "a source advances twice in one cycle";
        advance := true;
      endif;
    endfor;
    if advance then
      for i: 0..WINDOW-2 do
        next_window[y].map[i] := next_window[y].map[i + 1];
      endfor;
      next_window[y].map[WINDOW-1] := false;
      next_window[y].expected := window[y].expected + 1;
    endif;

    -- the flag ends when the expected sequence moves, and the missing mark also when its entry fills
    if advance then
      next_unheld[y] := false;
    endif;
    if advance | next_window[y].map[0] then
      next_missing[y] := false;
    endif;
  endfor;

  -- hold storage: an injected report that is not held again leaves it, a newly held one joins it
  for q: plane_t do
    gone_from_hold[q] := false;
    gone_from_head[q] := false;
    held_before[q] := hold_fill(q);
  endfor;
  for l: lane_t do
    if lane[l].valid & !keep[l] then
      if lane[l].injected then
        gone_from_hold[lane[l].plane] := true;
      else
        gone_from_head[lane[l].plane] := true;
      endif;
    endif;
  endfor;
  next_hold := hold;
  for l: lane_t do
    if lane[l].valid & lane[l].injected & !keep[l] then
      for i: hold_slot_t do
        if i < HOLD_DEPTH - 1 then
          next_hold[lane[l].plane][i] := next_hold[lane[l].plane][i + 1];
        else
          undefine next_hold[lane[l].plane][i];
          next_hold[lane[l].plane][i].valid := false;
        endif;
      endfor;
    endif;
  endfor;
  for l: lane_t do
    if lane[l].valid & !lane[l].injected & keep[l] then
      count := 0;
      for i: hold_slot_t do
        if next_hold[lane[l].plane][i].valid then count := count + 1; endif;
      endfor;
      assert count < HOLD_DEPTH "a held report finds its hold full";
      next_hold[lane[l].plane][count] := lane[l];
      undefine next_hold[lane[l].plane][count].plane;
      undefine next_hold[lane[l].plane][count].injected;
    endif;
  endfor;

  -- window macros
  next_bank := bank;
  if s2_valid then
    s2_sequence := window[s2_source].expected - 1;
  endif;
  for b: bank_t do
    lookup := s2_valid & s2_sequence % 2 = b;
    hit := -1;
    drain := -1;
    for i: slot_t do
      if bank[b].entry[i].state = HELD then
        if drain = -1 then drain := i; endif;
        if lookup & bank[b].entry[i].source = s2_source
           & address_of(bank[b].entry[i].sequence) = address_of(s2_sequence) then
          hit := i;
        endif;
      endif;
    endfor;

    -- a release reads the macro in its cycle, a queue hit replaces the word and drops the
    -- entry, and the oldest entry is written only in a cycle without a read
    if lookup then
      if hit != -1 then
        data := bank[b].entry[hit].sequence;
        undefine next_bank[b].entry[hit];
        next_bank[b].entry[hit].state := FREE;
      else
        data := bank[b].macro[s2_source][address_of(s2_sequence)];
      endif;
      assert data = s2_sequence "a release reads a stale window word";
      next_bank[b].macro[s2_source][address_of(s2_sequence)] := -1;
    elsif drain != -1 then
      next_bank[b].macro[bank[b].entry[drain].source][address_of(bank[b].entry[drain].sequence)]
        := bank[b].entry[drain].sequence;
      undefine next_bank[b].entry[drain];
      next_bank[b].entry[drain].state := FREE;
    endif;

    for i: slot_t do
      if bank[b].entry[i].state = KEPT then
        next_bank[b].entry[i].state := HELD;
      endif;
    endfor;

    -- every completion of this parity is offered, and the free entries are counted on
    -- those taken at the start of the cycle
    fill := 0;
    free[0] := -1;
    free[1] := -1;
    for i: slot_t do
      if bank[b].entry[i].state != FREE then
        fill := fill + 1;
      elsif free[0] = -1 then
        free[0] := i;
      elsif free[1] = -1 then
        free[1] := i;
      endif;
    endfor;
    for l: lane_t do
      offer[l] := lane[l].valid & lane[l].source < SOURCES & lane[l].sequence % 2 = b;
      if offer[l] then fill := fill + 1; endif;
    endfor;
    for l: lane_t do
      if offer[l] & store[l] then
        if l = 1 & offer[0] then slot := free[1]; else slot := free[0]; endif;
        assert slot != -1 "a store finds no free flop-queue entry";
        next_bank[b].entry[slot].state := KEPT;
        next_bank[b].entry[slot].source := lane[l].source;
        next_bank[b].entry[slot].sequence := lane[l].sequence;
      endif;
    endfor;

    next_bank[b].store_room := fill <= DEPTH - 3 & !(STORE_PAIR & pair[b]);
  endfor;

  -- hand-off to the egress reader
  shown := hand_off();
  pop := shown = RELEASE_ITEM & ready;
  pop_discard := shown = DISCARD_ITEM & ready;

  -- release queue: window release, then the second lane, then the first lane; discards join
  -- their own queue from release 2.3
  place := held;
  if newer_kept then place := place + 1; endif;
  if pop then place := place - 1; endif;
  if s3.valid then
    release(s3.source, s3.sequence);
    place := place + 1;
  endif;
  if second.valid then
    if !second.discard then release(second.source, second.sequence); endif;
    place := place + 1;
  endif;
  newer_valid := lane[0].valid & (straight[0] | discard[0] & !DISCARD_SHARE);
  if lane[0].valid & straight[0] then
    release(lane[0].source, lane[0].sequence);
  endif;
  assert place + (newer_valid ? 1 : 0) <= OUTPUT_DEPTH "the release queue overflows";

  new_discards := 0;
  if DISCARD_SHARE then
    for l: lane_t do
      if lane[l].valid & discard[l] then new_discards := new_discards + 1; endif;
    endfor;
  endif;
  assert discards - (pop_discard ? 1 : 0) + new_discards <= DISCARD_DEPTH "the discard queue overflows";

  -- room for every item in flight, each report counted as one; the pending and late
  -- items reach 9 at most, so the room closes only while an item is held. Discarded reports
  -- count only while they share the release queue
  pending := 0;
  if newer_kept then pending := pending + 1; endif;
  if s3.valid then pending := pending + 1; endif;
  if s2_valid then pending := pending + 1; endif;
  if second.valid then pending := pending + 1; endif;
  for l: lane_t do
    if lane[l].valid & (lane[l].source < SOURCES | !DISCARD_SHARE) then pending := pending + 1; endif;
  endfor;
  late := DISCARD_SHARE ? release_accepts : accepts;
  if grant != -1 then late := late + 1; endif;
  total := held + pending + late;
  assert OUTPUT_DEPTH != 15 | total <= OUTPUT_DEPTH - 6 | held > 0
         "the release queue's room closes with no item held";

  -- registers
  room := total <= OUTPUT_DEPTH - 6;
  report_room := total <= OUTPUT_DEPTH - 1;
  report_room_two := late != 3 & total + 1 <= OUTPUT_DEPTH - 1;
  if shown != NOTHING & !ready then
    stall := stall + 1;
  else
    stall := 0;
  endif;
  held := place;
  newer_kept := newer_valid;
  discards := discards - (pop_discard ? 1 : 0) + new_discards;
  if DISCARD_SHARE then
    offered := (shown != NOTHING & !ready) ? shown : NOTHING;
    discard_busy := pop_discard;
    if pop_discard then
      since_discard := 0;
    elsif pop & since_discard != 3 then
      since_discard := since_discard + 1;
    endif;
  endif;

  undefine second;
  second.valid := false;
  if lane[1].valid & (straight[1] | discard[1] & !DISCARD_SHARE) then
    second.valid := true;
    second.discard := discard[1];
    if straight[1] then
      second.source := lane[1].source;
      second.sequence := lane[1].sequence;
    endif;
  endif;
  undefine s3;
  s3.valid := false;
  if s2_valid then
    s3.valid := true;
    s3.discard := false;
    s3.source := s2_source;
    s3.sequence := s2_sequence;
  endif;
  if s2_valid | GAP_ON_HANDOFF & (pop | pop_discard) then
    release_gap := 0;
  elsif release_gap != 7 then
    release_gap := release_gap + 1;
  endif;
  s2_valid := grant != -1;
  if grant != -1 then
    s2_source := grant;
  else
    undefine s2_source;
  endif;
  window := next_window;
  unheld := next_unheld;
  missing := next_missing;
  hold := next_hold;
  bank := next_bank;

  -- arbiters; the plane turn is kept in a cycle that grants both planes
  if any_request & first != -1 & !(PLANE_TURN_KEPT & other != -1) then
    plane_above := first + 1;
  endif;

  -- with one checked source neither turn can change a grant, so both stay at their start to keep
  -- the search small
  if OTHER_PACKETS > 0 then
    if JUMP_TURN & both_crowded then
      jump_turn := 1 - jump_turn;
    endif;
    if jump != -1 then
      source_above := jump;
    elsif grant != -1 then
      source_above := grant + 1;
    endif;
  endif;

  -- the tie turn passes on when its plane's report is taken while the other head holds the
  -- same source and its hold has room
  if TIE_TURN & (first = tie_turn | other = tie_turn) & head[1 - tie_turn].valid
     & head[1 - tie_turn].source = head[tie_turn].source & !skips_tie(1 - tie_turn) then
    tie_turn := 1 - tie_turn;
  endif;

  -- accepted reports leave their plane heads
  for p: plane_t do
    if first = p | other = p then
      undefine head[p];
      head[p].valid := false;
      passed[p] := 0;
      jumped[p] := 0;
    endif;
  endfor;
  lane := next_lane;

  -- a judged report that is not held is no longer older than the other plane's reports
  if HOLD then
    for q: plane_t do
      if gone_from_hold[q] | gone_from_head[q] then
        forget_older(head[1 - q], gone_from_hold[q], gone_from_head[q], held_before[q]);
        forget_older(transit[1 - q], gone_from_hold[q], gone_from_head[q], held_before[q]);
        for i: hold_slot_t do
          forget_older(hold[1 - q][i], gone_from_hold[q], gone_from_head[q], held_before[q]);
        endfor;
        for l: lane_t do
          if lane[l].valid & lane[l].plane = 1 - q then
            forget_older(lane[l], gone_from_hold[q], gone_from_head[q], held_before[q]);
          endif;
        endfor;
      endif;
    endfor;
  endif;
end;
end;


-- the sender completes a packet of source x, k above its lowest one not yet complete, and the
-- report enters plane p's path, whatever waits at the other plane
ruleset p: plane_t; x: source_t; k: 0..DISORDER-1 do
rule "completion"
  path_free(p) & legal(x, k) & k <= SENDER_AHEAD & (!SOURCE_ON_OWN_PLANE | p = x)
==>
var s: sequence_t;
begin
  s := sender[x].low + k;
  enter(p, x, s);
  mark_reported(x, s);
end;
end;


-- a packet of source 0 whose last cell is lost at ingress, so it counts as complete for the
-- sender and no report comes
ruleset k: 0..DISORDER-1 do
rule "packet lost at ingress"
  LOST & losses = 0 & legal(0, k) & k <= SENDER_AHEAD
==>
var s: sequence_t;
begin
  s := sender[0].low + k;
  gone[s] := true;
  losses := 1;
  mark_reported(0, s);
end;
end;


-- a packet of source 0 a whole window ahead of its oldest incomplete one, beyond the limit
ruleset p: plane_t do
rule "packet beyond the limit"
  EARLY & early = -1 & sender[0].low + WINDOW < budget(0)
  & path_free(p) & (!SOURCE_ON_OWN_PLANE | p = 0)
==>
begin
  early := sender[0].low + WINDOW;
  enter(p, 0, early);
end;
end;


-- the report in plane p's path reaches its head
ruleset p: plane_t do
rule "path step"
  LAG & transit[p].valid & !head[p].valid
==>
begin
  head[p] := transit[p];
  undefine transit[p];
  transit[p].valid := false;
end;
end;


-- a packet of plane p's discarding source
ruleset p: plane_t do
rule "discarded packet"
  DISCARDING & path_free(p)
==>
begin
  enter(p, SOURCES + p, 0);
end;
end;


-- the timeout passes a source that waits for a completion no longer on its way, which for a
-- legal sender means a lost packet
ruleset x: source_t do
rule "release timeout"
  !window[x].map[0]
  & (exists i: 1..WINDOW-1 do window[x].map[i] endexists)
  & window[x].expected < budget(x)
  & reported(x, window[x].expected)
  & !gone_at(x, window[x].expected)
  & !on_its_way(x, window[x].expected)
==>
begin
  error "the release timeout passes a completion of a legal sender (TIMEOUT_SKIP)";
end;
end;


-- the timeout is far longer than any report path, so it passes a packet lost at ingress only
-- once no report of its source is still between its port and the window
ruleset x: source_t do
rule "release timeout passes a lost packet"
  !window[x].map[0]
  & (exists i: 1..WINDOW-1 do window[x].map[i] endexists)
  & gone_at(x, window[x].expected)
  & quiet(x)
  & !(s2_valid & s2_source = x)
==>
begin
  for i: 0..WINDOW-2 do
    window[x].map[i] := window[x].map[i + 1];
  endfor;
  window[x].map[WINDOW-1] := false;
  window[x].expected := window[x].expected + 1;
  unheld[x] := false;
  missing[x] := false;
end;
end;


-- a finished workload starts again, so that any other state in which no cycle changes
-- anything is a deadlock
rule "workload finished"
  finished()
==>
begin
  reset();
end;


-- properties

invariant "a window holds only completed packets"
  forall x: source_t do forall i: 0..WINDOW-1 do
    !window[x].map[i] | reported(x, window[x].expected + i)
  endforall endforall;

invariant "no flop-queue entry outlives the release of its packet"
  forall b: bank_t do forall i: slot_t do
    bank[b].entry[i].state = FREE | bank[b].entry[i].sequence >= window[bank[b].entry[i].source].expected - 1
  endforall endforall;
