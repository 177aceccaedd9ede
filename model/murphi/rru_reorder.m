-- reorder manager of release 2.2, one rule firing per core cycle

const
  SOURCES: 2;
  PACKETS: 9;
  OTHER_PACKETS: 2;
  DISORDER: 3;
  WINDOW: 8;
  CROWD_AT: 1;
  DEPTH: 4;
  OUTPUT_DEPTH: 15;

  -- egress, which holds a waiting packet back for at most EGRESS_HOLD cycles in a row
  EGRESS_STALLS: true;
  EGRESS_HOLD: 6;
  EGRESS_SLOWEST: false;

  -- a smaller sender for counterexample runs: sequences at most this far ahead
  SENDER_AHEAD: 2;
  SOURCE_ON_OWN_PLANE: false;

  -- a further source on each plane whose every packet is discarded at ingress; such a source never
  -- adopts a sequence, so its reports only take a release queue entry, which needs no room
  DISCARDING: false;

  -- fixes of release 2.1, each of which can be switched off
  CROWD_WAIT: true;
  CROWD_JUMP: true;
  STORE_PAIR: true;
  PLANE_TURN_KEPT: true;

  -- fixes of release 2.2
  GAP_ON_HANDOFF: true;
  TIE_TURN: true;
  JUMP_TURN: true;

  -- the overtaking and jump bounds as errors
  BOUNDS: true;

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

  report_t: record
    valid: boolean;
    source: reporter_t;
    sequence: sequence_t;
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

var
  -- acceptance
  head: array [plane_t] of report_t;
  plane_above: 0..2;
  room: boolean;
  report_room: boolean;
  report_room_two: boolean;
  tie_turn: plane_t;
  passed: array [plane_t] of 0..1;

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

  -- release queue
  held: 0..OUTPUT_DEPTH;
  newer_kept: boolean;
  stall: 0..EGRESS_HOLD;

  -- sender and checks
  sender: array [source_t] of sender_t;
  released: array [source_t] of 0..PACKETS;


function budget(x: source_t): 0..PACKETS;
begin
  if x = 0 then return PACKETS; else return OTHER_PACKETS; endif;
end;

function address_of(s: sequence_t): address_t;
begin
  return (s % WINDOW) / 2;
end;

-- sender state: every sequence below low is complete, and ahead[i] marks low + i
function reported(x: source_t; s: number_t): boolean;
begin
  if s < sender[x].low then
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
  return sender[x].low + k < budget(x) & (k = 0 | !sender[x].ahead[k]);
end;

procedure mark_reported(x: source_t; s: sequence_t);
var more: boolean;
begin
  if s = sender[x].low then
    more := true;
    while more do
      more := sender[x].ahead[1];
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

function on_its_way(x: source_t; s: sequence_t): boolean;
begin
  for p: plane_t do
    if head[p].valid & head[p].source = x & head[p].sequence = s then return true; endif;
  endfor;
  for l: lane_t do
    if lane[l].valid & lane[l].source = x & lane[l].sequence = s then return true; endif;
  endfor;
  return false;
end;

function crowded(x: reporter_t): boolean;
begin
  if x >= SOURCES then return false; endif;
  return window[x].map[0] & exists i: CROWD_AT..WINDOW-1 do window[x].map[i] endexists;
end;

-- acceptance: of two plane heads of one source the tie turn's goes first (plane 0 in release
-- 2.1), and a crowded source's report waits while the release gap is open
function request_plane(p: plane_t): boolean;
var tie: boolean;
begin
  if !head[p].valid | !report_room then
    return false;
  endif;
  if head[p].source < SOURCES & !bank[head[p].sequence % 2].store_room then
    return false;
  endif;
  if CROWD_WAIT & release_gap != 7 & crowded(head[p].source) then
    return false;
  endif;
  tie := head[1 - p].valid & head[1 - p].source = head[p].source;
  if TIE_TURN then
    return !tie | tie_turn = p;
  else
    return !tie | p = 0;
  endif;
end;

-- round robin: the lowest request above the last grant, else the lowest
function first_plane(): -1..1;
begin
  if plane_above <= 1 & request_plane(1) then return 1; endif;
  if request_plane(0) then return 0; endif;
  if request_plane(1) then return 1; endif;
  return -1;
end;

function second_plane(): -1..1;
var first: -1..1;
begin
  first := first_plane();
  if first != -1 & report_room_two & request_plane(1 - first) then return 1 - first; endif;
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

procedure release(x: source_t; s: sequence_t);
begin
  assert s = released[x] "a source is released out of order";
  released[x] := released[x] + 1;
end;

function finished(): boolean;
begin
  for x: source_t do
    if released[x] != budget(x) then return false; endif;
  endfor;
  return !s2_valid & !s3.valid & !second.valid & held = 0 & !newer_kept
         & forall b: bank_t do forall i: slot_t do bank[b].entry[i].state = FREE endforall endforall;
end;

procedure reset();
begin
  undefine head;
  undefine lane;
  undefine window;
  undefine bank;
  undefine s2_source;
  undefine s3;
  undefine second;
  undefine sender;
  for p: plane_t do
    head[p].valid := false;
    lane[p].valid := false;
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
  endfor;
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
  tie_turn := 0;
  source_above := SOURCES;
  release_gap := 0;
  jump_turn := 0;
  for p: plane_t do
    passed[p] := 0;
    jumped[p] := 0;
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
end;


startstate
begin
  reset();
end;


ruleset ready: boolean do
rule "core cycle"
  (ready | EGRESS_STALLS & (held > 0 | newer_kept) & stall < EGRESS_HOLD)
  & !(EGRESS_SLOWEST & ready & (held > 0 | newer_kept) & stall < EGRESS_HOLD)
==>
var any_request: boolean;
var first: -1..1;
var other: -1..1;
var accepts: 0..2;
var next_lane: array [lane_t] of report_t;
var grant: -1..SOURCES-1;
var jump_from: -1..1;
var both_crowded: boolean;
var jump: -1..SOURCES-1;
var pair: array [bank_t] of boolean;
var straight: array [lane_t] of boolean;
var store: array [lane_t] of boolean;
var discard: array [lane_t] of boolean;
var x: source_t;
var distance: -PACKETS..PACKETS;
var in_flight: boolean;
var advance: boolean;
var next_window: array [source_t] of window_t;
var s2_sequence: sequence_t;
var lookup: boolean;
var hit: -1..DEPTH-1;
var drain: -1..DEPTH-1;
var data: -1..PACKETS-1;
var free: array [lane_t] of -1..DEPTH-1;
var offer: array [lane_t] of boolean;
var slot: -1..DEPTH-1;
var fill: 0..DEPTH+2;
var next_bank: array [bank_t] of bank_state_t;
var pop: boolean;
var place: 0..OUTPUT_DEPTH+3;
var newer_valid: boolean;
var pending: 0..6;
var late: 0..3;
var total: 0..OUTPUT_DEPTH+9;
begin
  -- acceptance, the second lane only with room for two
  any_request := request_plane(0) | request_plane(1);
  first := first_plane();
  other := second_plane();
  accepts := 0;
  for l: lane_t do
    undefine next_lane[l];
    next_lane[l].valid := false;
  endfor;
  if first != -1 then
    next_lane[0] := head[first];
    accepts := accepts + 1;
  endif;
  if other != -1 then
    next_lane[1] := head[other];
    accepts := accepts + 1;
  endif;

  -- two completions of one parity granted together close that macro's queue for a cycle
  for b: bank_t do
    pair[b] := first != -1 & other != -1 & head[first].source < SOURCES & head[other].source < SOURCES
               & head[first].sequence % 2 = b & head[other].sequence % 2 = b;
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

  -- a waiting plane head is passed by at most one report of its source from the other plane
  for p: plane_t do
    if head[p].valid & first != p & other != p
       & (first = 1 - p | other = 1 - p) & head[1 - p].source = head[p].source then
      assert !BOUNDS | passed[p] = 0 "a plane head is passed beyond the overtaking bound";
      passed[p] := 1;
    endif;
  endfor;

  -- report stage: window compare
  next_window := window;
  assert !(lane[0].valid & lane[1].valid & lane[0].source = lane[1].source)
         "both lanes hold one source";
  for l: lane_t do
    straight[l] := false;
    store[l] := false;
    discard[l] := false;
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
      else
        discard[l] := true;
      endif;
      assert !discard[l] "a completion of a legal sender is discarded (DROP_WINDOW)";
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

  -- release queue: window release, then the second lane, then the first lane
  pop := (held > 0 | newer_kept) & ready;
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
  newer_valid := lane[0].valid & (straight[0] | discard[0]);
  if lane[0].valid & straight[0] then
    release(lane[0].source, lane[0].sequence);
  endif;
  assert place + (newer_valid ? 1 : 0) <= OUTPUT_DEPTH "the release queue overflows";

  -- room for every item in flight, each report counted as one; the pending and late
  -- items reach 9 at most, so the room closes only while an item is held
  pending := 0;
  if newer_kept then pending := pending + 1; endif;
  if s3.valid then pending := pending + 1; endif;
  if s2_valid then pending := pending + 1; endif;
  if second.valid then pending := pending + 1; endif;
  for l: lane_t do
    if lane[l].valid then pending := pending + 1; endif;
  endfor;
  late := accepts;
  if grant != -1 then late := late + 1; endif;
  total := held + pending + late;
  assert OUTPUT_DEPTH != 15 | total <= OUTPUT_DEPTH - 6 | held > 0
         "the release queue's room closes with no item held";

  -- registers
  room := total <= OUTPUT_DEPTH - 6;
  report_room := total <= OUTPUT_DEPTH - 1;
  report_room_two := late != 3 & total + 1 <= OUTPUT_DEPTH - 1;
  if (held > 0 | newer_kept) & !ready then
    stall := stall + 1;
  else
    stall := 0;
  endif;
  held := place;
  newer_kept := newer_valid;

  undefine second;
  second.valid := false;
  if lane[1].valid & (straight[1] | discard[1]) then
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
  if s2_valid | GAP_ON_HANDOFF & pop then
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
  bank := next_bank;

  -- arbiters; the plane turn is kept in a cycle that grants both planes
  if any_request & !(PLANE_TURN_KEPT & other != -1) then
    plane_above := first + 1;
  endif;
  if JUMP_TURN & both_crowded then
    jump_turn := 1 - jump_turn;
  endif;
  if jump != -1 then
    source_above := jump;
  elsif grant != -1 then
    source_above := grant + 1;
  endif;

  -- the tie turn passes on when its plane's report is taken while the other head holds the
  -- same source
  if TIE_TURN & (first = tie_turn | other = tie_turn) & head[1 - tie_turn].valid
     & head[1 - tie_turn].source = head[tie_turn].source then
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
end;
end;


-- the sender completes a packet of source x, k above its lowest one not yet complete, and the
-- report waits at the head of plane p's queue from the next cycle on, whatever waits at the
-- other plane's head
ruleset p: plane_t; x: source_t; k: 0..DISORDER-1 do
rule "completion"
  !head[p].valid & legal(x, k) & k <= SENDER_AHEAD & (!SOURCE_ON_OWN_PLANE | p = x)
==>
begin
  head[p].valid := true;
  head[p].source := x;
  head[p].sequence := sender[x].low + k;
  mark_reported(x, sender[x].low + k);
end;
end;


-- a packet of plane p's discarding source
ruleset p: plane_t do
rule "discarded packet"
  DISCARDING & !head[p].valid
==>
begin
  head[p].valid := true;
  head[p].source := SOURCES + p;
  head[p].sequence := 0;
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
  & !on_its_way(x, window[x].expected)
==>
begin
  error "the release timeout passes a completion of a legal sender (TIMEOUT_SKIP)";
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
