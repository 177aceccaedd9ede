-- reassembly and reorder protocol, message level

const
  PLANES: 2;
  SOURCES: 2;
  SLOTS: 6;
  WINDOW: 2;
  SEQS: 4;
  MAXCELLS: 2;
  PACKETS: 3;
  REPORTS: 2;
  RELEASES: 2;
  ERRORS: 1;

  -- fixes that can be switched off to show what each one prevents
  CONTEXT_TIMEOUT: true;
  DRAIN_ON_SYNC_LOSS: true;

type
  plane_t: 0..PLANES-1;
  source_t: 0..SOURCES-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..MAXCELLS-1;
  count_t: 0..MAXCELLS;
  packet_t: 0..PACKETS-1;

  cell_t: record
    source: source_t;
    seq: seq_t;
    index: index_t;
    last: boolean;
    good: boolean;
    packet: packet_t;
  end;

  state_t: enum { IDLE, ACTIVE, DROPPING, RESYNC };

  context_t: record
    state: state_t;
    seq: seq_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
    reported: boolean;
    mark: boolean;
  end;

  owner_t: enum { FREE, HEAD, STORED };

  slot_info_t: record
    owner: owner_t;
    plane: plane_t;
    source: source_t;
    packet: packet_t;
    index: index_t;
    next: slot_t;
  end;

  report_kind_t: enum { COMPLETE, LOST, DISCARD };

  report_t: record
    kind: report_kind_t;
    source: source_t;
    seq: seq_t;
    head: slot_t;
    cells: count_t;
  end;

  report_queue_t: record
    count: 0..REPORTS;
    entry: array [0..REPORTS-1] of report_t;
  end;

  entry_state_t: enum { EMPTY, READY, MISSING };

  window_entry_t: record
    state: entry_state_t;
    head: slot_t;
    cells: count_t;
  end;

  window_t: record
    synchronized: boolean;
    expected: seq_t;
    outside_only: boolean;
    entry: array [0..WINDOW-1] of window_entry_t;
  end;

  release_t: record
    discard: boolean;
    source: source_t;
    seq: seq_t;
    head: slot_t;
    cells: count_t;
  end;

  release_queue_t: record
    count: 0..RELEASES;
    entry: array [0..RELEASES-1] of release_t;
  end;

  sender_t: record
    started: 0..PACKETS;
    busy: boolean;
    plane: plane_t;
    seq: seq_t;
    length: count_t;
    sent: count_t;
    next: seq_t;
    jumped: boolean;
    seqs: array [packet_t] of seq_t;
    lengths: array [packet_t] of count_t;
  end;

var
  context: array [plane_t] of array [source_t] of context_t;
  slot: array [slot_t] of slot_info_t;
  reports: array [plane_t] of report_queue_t;
  window: array [source_t] of window_t;
  releases: release_queue_t;
  sender: array [source_t] of sender_t;
  delivered: array [source_t] of -1..PACKETS-1;
  errors: 0..ERRORS;
  core_resets: 0..1;
  fab_resets: 0..1;


-- slots

function free_slot(): -1..SLOTS-1;
begin
  for s: slot_t do
    if slot[s].owner = FREE then return s; endif;
  endfor;
  return -1;
end;

procedure release_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].owner := FREE;
end;

procedure take_head(p: plane_t; x: source_t; s: slot_t);
begin
  assert slot[s].owner = FREE "head taken from an owned slot";
  slot[s].owner := HEAD;
  slot[s].plane := p;
  slot[s].source := x;
  context[p][x].tail := s;
end;


-- queues

procedure push_report(p: plane_t; kind: report_kind_t; x: source_t; q: seq_t; head: slot_t;
                      cells: count_t; hasHead: boolean);
var r: report_t;
begin
  assert reports[p].count < REPORTS "report queue overflow";
  undefine r;
  r.kind := kind;
  r.source := x;
  r.seq := q;
  if hasHead then
    r.head := head;
    r.cells := cells;
  endif;
  reports[p].entry[reports[p].count] := r;
  reports[p].count := reports[p].count + 1;
end;

procedure pop_report(p: plane_t);
begin
  for i: 0..REPORTS-2 do
    reports[p].entry[i] := reports[p].entry[i + 1];
  endfor;
  undefine reports[p].entry[REPORTS - 1];
  reports[p].count := reports[p].count - 1;
end;

procedure push_release(discard: boolean; x: source_t; q: seq_t; head: slot_t; cells: count_t);
var r: release_t;
begin
  assert releases.count < RELEASES "release queue overflow";
  r.discard := discard;
  r.source := x;
  r.seq := q;
  r.head := head;
  r.cells := cells;
  releases.entry[releases.count] := r;
  releases.count := releases.count + 1;
end;


-- contexts

procedure discard_packet(p: plane_t; x: source_t);
begin
  if context[p][x].count > 0 then
    push_report(p, DISCARD, x, context[p][x].seq, context[p][x].head, context[p][x].count, true);
  else
    push_report(p, LOST, x, context[p][x].seq, 0, 0, false);
  endif;
  context[p][x].reported := true;
  undefine context[p][x].head;
  undefine context[p][x].count;
end;

procedure clear_packet(p: plane_t; x: source_t);
begin
  context[p][x].state := IDLE;
  context[p][x].reported := false;
  undefine context[p][x].seq;
  undefine context[p][x].head;
  undefine context[p][x].count;
end;

procedure receive(p: plane_t; c: cell_t);
var x: source_t;
var s: -1..SLOTS-1;
var old: slot_t;
begin
  if !c.good then
    for y: source_t do
      context[p][y].mark := true;
    endfor;
    return;
  endif;

  x := c.source;

  if context[p][x].mark then
    context[p][x].mark := false;
    if context[p][x].state = ACTIVE then
      discard_packet(p, x);
    elsif context[p][x].state = IDLE then
      context[p][x].reported := false;
      undefine context[p][x].seq;
    elsif context[p][x].state = DROPPING then
      context[p][x].reported := true;
    endif;
    context[p][x].state := RESYNC;
  endif;

  if context[p][x].state = RESYNC then
    if c.last then
      if !context[p][x].reported then
        push_report(p, LOST, x, c.seq, 0, 0, false);
      elsif context[p][x].seq != c.seq then
        push_report(p, LOST, x, c.seq, 0, 0, false);
      endif;
      clear_packet(p, x);
    endif;
    return;
  endif;

  if context[p][x].state = DROPPING then
    if context[p][x].seq = c.seq then
      if c.last then clear_packet(p, x); endif;
      return;
    endif;
    clear_packet(p, x);
  endif;

  if context[p][x].state = ACTIVE & context[p][x].seq != c.seq then
    discard_packet(p, x);
    clear_packet(p, x);
  endif;

  s := free_slot();
  if s = -1 then
    if context[p][x].state = ACTIVE then
      discard_packet(p, x);
    else
      push_report(p, LOST, x, c.seq, 0, 0, false);
    endif;
    if c.last then
      clear_packet(p, x);
    else
      context[p][x].state := DROPPING;
      context[p][x].seq := c.seq;
      context[p][x].reported := true;
    endif;
    return;
  endif;

  if context[p][x].state = IDLE then
    context[p][x].state := ACTIVE;
    context[p][x].seq := c.seq;
    context[p][x].head := context[p][x].tail;
    context[p][x].count := 0;
    context[p][x].reported := false;
  endif;

  old := context[p][x].tail;
  assert slot[old].owner = HEAD & slot[old].plane = p & slot[old].source = x "cell written to a slot its context does not own";
  slot[old].owner := STORED;
  slot[old].packet := c.packet;
  slot[old].index := c.index;
  slot[old].next := s;
  take_head(p, x, s);
  context[p][x].count := context[p][x].count + 1;

  if c.last then
    push_report(p, COMPLETE, x, c.seq, context[p][x].head, context[p][x].count, true);
    clear_packet(p, x);
  endif;
end;


-- reorder

function distance(x: source_t; q: seq_t): seq_t;
begin
  return (q + SEQS - window[x].expected) % SEQS;
end;

procedure pass_expected(x: source_t);
begin
  undefine window[x].entry[window[x].expected % WINDOW];
  window[x].entry[window[x].expected % WINDOW].state := EMPTY;
  window[x].expected := (window[x].expected + 1) % SEQS;
end;

procedure accept_report(r: report_t);
var x: source_t;
var d: seq_t;
var e: 0..WINDOW-1;
begin
  x := r.source;
  e := r.seq % WINDOW;

  if r.kind = DISCARD then
    push_release(true, x, r.seq, r.head, r.cells);
  endif;

  if r.kind != COMPLETE then
    if window[x].synchronized then
      d := distance(x, r.seq);
      if d < WINDOW & window[x].entry[e].state = EMPTY then
        window[x].entry[e].state := MISSING;
      endif;
    endif;
    return;
  endif;

  if !window[x].synchronized then
    window[x].synchronized := true;
    window[x].expected := r.seq;
    window[x].outside_only := false;
  endif;
  d := distance(x, r.seq);
  if d >= WINDOW | window[x].entry[e].state != EMPTY then
    push_release(true, x, r.seq, r.head, r.cells);
    if d >= WINDOW then window[x].outside_only := true; endif;
    return;
  endif;
  window[x].entry[e].state := READY;
  window[x].entry[e].head := r.head;
  window[x].entry[e].cells := r.cells;
  window[x].outside_only := false;
end;

function later_ready(x: source_t): boolean;
begin
  for d: 1..WINDOW-1 do
    if window[x].entry[(window[x].expected + d) % WINDOW].state = READY then return true; endif;
  endfor;
  return false;
end;


-- resets

procedure rewrite_contexts();
begin
  for s: slot_t do
    release_slot(s);
  endfor;
  for p: plane_t do
    for x: source_t do
      undefine context[p][x];
      clear_packet(p, x);
      context[p][x].mark := true;
      take_head(p, x, p * SOURCES + x);
    endfor;
  endfor;
end;

procedure empty_core();
begin
  rewrite_contexts();
  for p: plane_t do
    undefine reports[p];
    reports[p].count := 0;
  endfor;
  for x: source_t do
    undefine window[x];
    window[x].synchronized := false;
    window[x].outside_only := false;
    for e: 0..WINDOW-1 do
      window[x].entry[e].state := EMPTY;
    endfor;
  endfor;
  undefine releases;
  releases.count := 0;
end;


-- the windows start synchronized at 0, and source 0 has lost sequence 0 while its packet 1
-- is stored, which is the state that the synchronization loss has to clean up; the core
-- reset covers the unsynchronized start
startstate
begin
  empty_core();
  for x: source_t do
    window[x].synchronized := true;
    window[x].expected := 0;
    for p: plane_t do
      context[p][x].mark := false;
    endfor;
  endfor;
  slot[SLOTS - 1].owner := STORED;
  slot[SLOTS - 1].plane := 0;
  slot[SLOTS - 1].source := 0;
  slot[SLOTS - 1].packet := 0;
  slot[SLOTS - 1].index := 0;
  slot[SLOTS - 1].next := 0;
  window[0].entry[1].state := READY;
  window[0].entry[1].head := SLOTS - 1;
  window[0].entry[1].cells := 1;
  for x: source_t do
    undefine sender[x];
    sender[x].started := 0;
    sender[x].busy := false;
    sender[x].next := 0;
    sender[x].jumped := false;
    delivered[x] := -1;
  endfor;
  sender[0].started := 1;
  sender[0].seqs[0] := 1;
  sender[0].lengths[0] := 1;
  sender[0].next := 2;
  errors := 0;
  core_resets := 0;
  fab_resets := 0;
end;


-- senders

-- source 0 has three packets, the first of them already stored in the start state, and
-- source 1 has one
function budget(x: source_t): 0..PACKETS;
begin
  if x = 0 then return PACKETS; endif;
  return 1;
end;

ruleset x: source_t; p: plane_t; n: 1..MAXCELLS; jump: boolean do
  rule "start packet"
    !sender[x].busy & sender[x].started < budget(x) & (!jump | !sender[x].jumped)
  ==>
  begin
    sender[x].busy := true;
    sender[x].plane := p;
    sender[x].length := n;
    sender[x].sent := 0;
    if jump then
      sender[x].jumped := true;
      sender[x].seq := (sender[x].next + WINDOW + 1) % SEQS;
    else
      sender[x].seq := sender[x].next;
    endif;
    sender[x].next := (sender[x].seq + 1) % SEQS;
    sender[x].seqs[sender[x].started] := sender[x].seq;
    sender[x].lengths[sender[x].started] := n;
  end;
end;

ruleset x: source_t; bad: boolean do
  rule "send cell"
    sender[x].busy & reports[sender[x].plane].count = 0 & (!bad | errors < ERRORS)
  ==>
  var c: cell_t;
  var p: plane_t;
  begin
    p := sender[x].plane;
    c.source := x;
    c.seq := sender[x].seq;
    c.index := sender[x].sent;
    c.last := sender[x].sent + 1 = sender[x].length;
    c.good := !bad;
    c.packet := sender[x].started;
    if bad then errors := errors + 1; endif;
    sender[x].sent := sender[x].sent + 1;
    if c.last then
      sender[x].busy := false;
      sender[x].started := sender[x].started + 1;
      undefine sender[x].plane;
      undefine sender[x].seq;
      undefine sender[x].length;
      undefine sender[x].sent;
    endif;
    receive(p, c);
  end;
end;


-- planes

ruleset p: plane_t; x: source_t do
  rule "context timeout"
    CONTEXT_TIMEOUT & context[p][x].state = ACTIVE & reports[p].count < REPORTS
  ==>
  begin
    discard_packet(p, x);
    context[p][x].state := DROPPING;
  end;
end;


-- reorder manager

ruleset p: plane_t do
  rule "report reaches window"
    reports[p].count > 0 & releases.count < RELEASES
  ==>
  var r: report_t;
  begin
    r := reports[p].entry[0];
    pop_report(p);
    accept_report(r);
  end;
end;

ruleset x: source_t do
  rule "release expected"
    window[x].synchronized & releases.count < RELEASES
    & window[x].entry[window[x].expected % WINDOW].state != EMPTY
  ==>
  var e: 0..WINDOW-1;
  begin
    e := window[x].expected % WINDOW;
    if window[x].entry[e].state = READY then
      push_release(false, x, window[x].expected, window[x].entry[e].head, window[x].entry[e].cells);
    endif;
    pass_expected(x);
  end;

  rule "release timeout"
    window[x].synchronized & window[x].entry[window[x].expected % WINDOW].state = EMPTY
    & later_ready(x) & forall p: plane_t do reports[p].count < REPORTS endforall
  ==>
  var q: seq_t;
  begin
    q := window[x].expected;
    pass_expected(x);
    for p: plane_t do
      if context[p][x].state = ACTIVE & context[p][x].seq = q then
        discard_packet(p, x);
        context[p][x].state := DROPPING;
      endif;
    endfor;
  end;

  rule "synchronization lost"
    window[x].synchronized & window[x].outside_only & releases.count = 0
  ==>
  begin
    for d: 0..WINDOW-1 do
      if DRAIN_ON_SYNC_LOSS & window[x].entry[(window[x].expected + d) % WINDOW].state = READY then
        push_release(false, x, (window[x].expected + d) % SEQS,
                     window[x].entry[(window[x].expected + d) % WINDOW].head,
                     window[x].entry[(window[x].expected + d) % WINDOW].cells);
      endif;
    endfor;
    if DRAIN_ON_SYNC_LOSS then
      for e: 0..WINDOW-1 do
        undefine window[x].entry[e];
        window[x].entry[e].state := EMPTY;
      endfor;
    endif;
    window[x].synchronized := false;
    window[x].outside_only := false;
    undefine window[x].expected;
  end;
end;


-- egress reader

rule "egress reads a packet"
  releases.count > 0
==>
var r: release_t;
var s: slot_t;
var x: source_t;
var k: packet_t;
var next: slot_t;
begin
  r := releases.entry[0];
  for i: 0..RELEASES-2 do
    releases.entry[i] := releases.entry[i + 1];
  endfor;
  undefine releases.entry[RELEASES - 1];
  releases.count := releases.count - 1;

  x := r.source;
  s := r.head;
  for i: 0..MAXCELLS-1 do
    if i < r.cells then
      assert slot[s].owner = STORED "chase reads a slot that holds no cell";
      assert slot[s].source = x "a packet's list runs into another source";
      assert slot[s].index = i "chase reads cells out of order";
      if i = 0 then
        k := slot[s].packet;
      else
        assert slot[s].packet = k "a packet's list runs into another packet";
      endif;
      next := slot[s].next;
      release_slot(s);
      s := next;
    endif;
  endfor;

  if !r.discard then
    assert k > delivered[x] "packets of a source leave out of order or twice";
    assert sender[x].seqs[k] = r.seq "a packet leaves under another sequence";
    assert sender[x].lengths[k] = r.cells "a packet leaves with cells missing";
    delivered[x] := k;
  endif;
end;


-- resets

rule "core reset"
  core_resets < 1
==>
begin
  core_resets := core_resets + 1;
  empty_core();
end;

rule "fab reset"
  fab_resets < 1
==>
begin
  fab_resets := fab_resets + 1;
  for p: plane_t do
    for x: source_t do
      context[p][x].mark := true;
    endfor;
  endfor;
  for x: source_t do
    if sender[x].busy then
      sender[x].busy := false;
      sender[x].started := sender[x].started + 1;
      undefine sender[x].plane;
      undefine sender[x].seq;
      undefine sender[x].length;
      undefine sender[x].sent;
    endif;
  endfor;
end;


-- properties

invariant "every context head is owned by its context"
  forall p: plane_t do forall x: source_t do
    slot[context[p][x].tail].owner = HEAD
    & slot[context[p][x].tail].plane = p & slot[context[p][x].tail].source = x
  endforall endforall;

invariant "every head slot belongs to exactly one context"
  forall s: slot_t do
    slot[s].owner = HEAD -> context[slot[s].plane][slot[s].source].tail = s
  endforall;

invariant "a quiet slice holds no cell"
  (forall p: plane_t do reports[p].count = 0
     & forall x: source_t do context[p][x].state != ACTIVE endforall endforall
   & releases.count = 0
   & forall x: source_t do forall e: 0..WINDOW-1 do window[x].entry[e].state != READY endforall endforall)
  -> forall s: slot_t do slot[s].owner != STORED endforall;

liveness "the slice can always drain"
  forall x: source_t do !sender[x].busy endforall
  & forall p: plane_t do reports[p].count = 0
      & forall x: source_t do context[p][x].state != ACTIVE endforall endforall
  & releases.count = 0
  & forall x: source_t do forall e: 0..WINDOW-1 do window[x].entry[e].state != READY endforall endforall;
