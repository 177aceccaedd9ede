-- context and allocation pipeline, one rule firing per core cycle

const
  PLANES: 2;
  SOURCES: 1;
  BANKS: 2;
  ADDRESSES: 3;
  SLOTS: 6;
  POOL: 2;
  QUEUE: 2;
  PENDING: 4;
  RELEASES: 4;
  MAXCELLS: 2;
  BUDGET: 3;

  -- fixes and bypasses that can be switched off to show what each one prevents
  FORWARD: true;
  OTHER_BANK: true;
  CHASE_PAUSE: true;
  FREE_AFTER_WRITE: true;
  REPORT_AFTER_WRITES: true;

type
  plane_t: 0..PLANES-1;
  source_t: 0..SOURCES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..MAXCELLS;
  index_t: 0..MAXCELLS-1;

  tag_t: record
    plane: plane_t;
    source: source_t;
    packet: boolean;
    index: index_t;
  end;

  context_t: record
    active: boolean;
    dropping: boolean;
    packet: boolean;
    head: slot_t;
    tail: slot_t;
    count: count_t;
  end;

  stage_t: record
    valid: boolean;
    source: source_t;
    last: boolean;
  end;

  forward_t: record
    valid: boolean;
    source: source_t;
    value: context_t;
  end;

  entry_t: record
    valid: boolean;
    slot: slot_t;
    next: slot_t;
    tag: tag_t;
  end;

  packet_t: record
    discard: boolean;
    plane: plane_t;
    source: source_t;
    packet: boolean;
    head: slot_t;
    cells: count_t;
  end;

  pending_t: record
    count: 0..PENDING;
    entry: array [0..PENDING-1] of packet_t;
  end;

  owner_t: enum { POOLED, LISTED, TAIL, QUEUED, STORED };

  pool_t: record
    count: 0..POOL;
    member: array [0..ADDRESSES-1] of boolean;
  end;

  link_t: record
    next: -1..SLOTS-1;
    spare: -1..SLOTS-1;
    tag: tag_t;
  end;

var
  -- tables
  context: array [plane_t] of array [source_t] of context_t;
  link: array [slot_t] of link_t;
  pool: array [bank_t] of pool_t;
  list_head: array [bank_t] of -1..SLOTS-1;

  -- pipeline
  read_stage: array [plane_t] of stage_t;
  context_stage: array [plane_t] of stage_t;
  read_data: array [plane_t] of context_t;
  forward: array [plane_t] of forward_t;
  queue: array [plane_t] of array [0..QUEUE-1] of entry_t;
  pending: array [plane_t] of pending_t;
  releases: pending_t;
  chase_active: boolean;
  chase: packet_t;
  chase_slot: slot_t;
  chase_index: index_t;

  -- checks
  owner: array [slot_t] of owner_t;
  sent: array [plane_t] of array [source_t] of count_t;
  packets: array [plane_t] of 0..BUDGET;
  expect: array [plane_t] of array [source_t] of boolean;


function bank_of(s: slot_t): bank_t;
begin
  return s / ADDRESSES;
end;

procedure set_owner(s: slot_t; before: owner_t; after: owner_t);
begin
  assert owner[s] = before "a slot changes hands from an owner that does not hold it";
  owner[s] := after;
end;

procedure pool_add(b: bank_t; s: slot_t);
begin
  assert pool[b].count < POOL "a freed slot finds its pool full and is lost";
  pool[b].member[s % ADDRESSES] := true;
  pool[b].count := pool[b].count + 1;
end;

function pool_take(b: bank_t): slot_t;
begin
  for a: 0..ADDRESSES-1 do
    if pool[b].member[a] then
      pool[b].member[a] := false;
      pool[b].count := pool[b].count - 1;
      return b * ADDRESSES + a;
    endif;
  endfor;
  error "slot taken from an empty pool";
end;

function queue_count(p: plane_t): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: 0..QUEUE-1 do
    if queue[p][i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function packet_queued(p: plane_t; x: source_t; k: boolean): boolean;
begin
  for i: 0..QUEUE-1 do
    if queue[p][i].valid & queue[p][i].tag.source = x & queue[p][i].tag.packet = k then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_packet(var q: pending_t; r: packet_t);
begin
  assert q.count < PENDING "packet queue overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_packet(var q: pending_t);
begin
  for i: 0..PENDING-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function quiet(): boolean;
begin
  for p: plane_t do
    if read_stage[p].valid | context_stage[p].valid | queue_count(p) > 0 | pending[p].count > 0 then
      return false;
    endif;
    for x: source_t do
      if context[p][x].active then return false; endif;
    endfor;
  endfor;
  return releases.count = 0 & !chase_active;
end;


startstate
begin
  undefine context;
  undefine link;
  undefine pool;
  undefine read_stage;
  undefine context_stage;
  undefine read_data;
  undefine forward;
  undefine queue;
  undefine pending;
  undefine releases;
  undefine chase;
  undefine chase_slot;
  undefine chase_index;
  for p: plane_t do
    read_stage[p].valid := false;
    context_stage[p].valid := false;
    forward[p].valid := false;
    pending[p].count := 0;
    for i: 0..QUEUE-1 do
      queue[p][i].valid := false;
    endfor;
    for x: source_t do
      context[p][x].active := false;
      context[p][x].dropping := false;
      context[p][x].packet := false;
      sent[p][x] := 0;
      expect[p][x] := true;
    endfor;
    packets[p] := 0;
  endfor;

  -- context tails spread over the banks, then the pools filled, then the free lists
  for b: bank_t do
    pool[b].count := 0;
    for a: 0..ADDRESSES-1 do
      pool[b].member[a] := false;
    endfor;
    list_head[b] := -1;
  endfor;
  for s: slot_t do
    undefine owner[s];
  endfor;
  for p: plane_t do
    for x: source_t do
      context[p][x].tail := ((p * SOURCES + x) % BANKS) * ADDRESSES + (p * SOURCES + x) / BANKS;
      owner[context[p][x].tail] := TAIL;
    endfor;
  endfor;
  for s: slot_t do
    if isundefined(owner[s]) then
      if pool[bank_of(s)].count < POOL then
        owner[s] := POOLED;
        pool_add(bank_of(s), s);
      elsif list_head[bank_of(s)] = -1 | link[list_head[bank_of(s)]].spare != -1 then
        owner[s] := LISTED;
        link[s].next := list_head[bank_of(s)];
        link[s].spare := -1;
        list_head[bank_of(s)] := s;
      else
        owner[s] := LISTED;
        link[list_head[bank_of(s)]].spare := s;
      endif;
    endif;
  endfor;
  releases.count := 0;
  chase_active := false;
end;


-- arrival per plane: 0 none, else source (arrival - 1) / 2 with the last flag on odd values
ruleset arrival0: 0..2*SOURCES; arrival1: 0..2*SOURCES; grant0: 0..QUEUE; grant1: 0..QUEUE do
rule "core cycle"
  -- a non-last cell only while its packet has room for its last cell
  (arrival0 = 0 | (arrival0 - 1) % 2 = 1 | sent[0][(arrival0 - 1) / 2] + 1 < MAXCELLS)
  & (arrival1 = 0 | (arrival1 - 1) % 2 = 1 | sent[1][(arrival1 - 1) / 2] + 1 < MAXCELLS)
  -- each plane sends a bounded number of packets
  & (arrival0 = 0 | sent[0][(arrival0 - 1) / 2] > 0 | packets[0] < BUDGET)
  & (arrival1 = 0 | sent[1][(arrival1 - 1) / 2] > 0 | packets[1] < BUDGET)
  -- a grant names a valid entry, and the two planes never write one bank
  & (grant0 = 0 | queue[0][grant0 - 1].valid)
  & (grant1 = 0 | queue[1][grant1 - 1].valid)
  & (grant0 = 0 | grant1 = 0
     | bank_of(queue[0][grant0 - 1].slot) != bank_of(queue[1][grant1 - 1].slot))
  -- the arbiter grants whenever an entry's bank is free
  & (grant0 > 0 | forall i: 0..QUEUE-1 do !queue[0][i].valid
       | (grant1 > 0 & bank_of(queue[0][i].slot) = bank_of(queue[1][grant1 - 1].slot)) endforall)
  & (grant1 > 0 | forall i: 0..QUEUE-1 do !queue[1][i].valid
       | (grant0 > 0 & bank_of(queue[1][i].slot) = bank_of(queue[0][grant0 - 1].slot)) endforall)
==>
var grant: array [plane_t] of 0..QUEUE;
var arrival: array [plane_t] of 0..2*SOURCES;
var stall: array [plane_t] of boolean;
var taken: array [bank_t] of boolean;
var busy: array [bank_t] of boolean;
var pop: array [bank_t] of boolean;
var push: array [bank_t] of boolean;
var egress_bank: -1..BANKS-1;
var pause: boolean;
var value: context_t;
var x: source_t;
var s: slot_t;
var b: bank_t;
var found: boolean;
var entry: entry_t;
var node: slot_t;
var spare: slot_t;
var r: packet_t;
var write_back: array [plane_t] of forward_t;
begin
  grant[0] := grant0;
  grant[1] := grant1;
  arrival[0] := arrival0;
  arrival[1] := arrival1;
  for k: bank_t do
    taken[k] := false;
    busy[k] := false;
    pop[k] := false;
    push[k] := false;
  endfor;

  -- egress bank, and the pause on a full pool
  egress_bank := -1;
  pause := false;
  if chase_active then
    egress_bank := bank_of(chase_slot);
    if CHASE_PAUSE & pool[egress_bank].count = POOL then
      pause := true;
    endif;
  endif;

  -- context stage: forwarding, slot take, queue
  for p: plane_t do
    write_back[p].valid := false;
    stall[p] := false;
    if context_stage[p].valid then
      x := context_stage[p].source;
      if FORWARD & forward[p].valid & forward[p].source = x then
        value := forward[p].value;
      else
        value := read_data[p];
      endif;

      if value.dropping then
        if context_stage[p].last then
          value.dropping := false;
        endif;
      elsif queue_count(p) = QUEUE then
        stall[p] := true;
      else
        found := false;
        for k: bank_t do
          if !found & !taken[k] & pool[k].count > 0 & (!OTHER_BANK | k != bank_of(value.tail)) then
            found := true;
            b := k;
          endif;
        endfor;
        if found then
          taken[b] := true;
          s := pool_take(b);
          set_owner(s, POOLED, TAIL);
          set_owner(value.tail, TAIL, QUEUED);
          if !value.active then
            value.active := true;
            value.packet := !value.packet;
            value.head := value.tail;
            value.count := 0;
          endif;
          for i: 0..QUEUE-1 do
            if found & !queue[p][i].valid then
              queue[p][i].valid := true;
              queue[p][i].slot := value.tail;
              queue[p][i].next := s;
              queue[p][i].tag.plane := p;
              queue[p][i].tag.source := x;
              queue[p][i].tag.packet := value.packet;
              queue[p][i].tag.index := value.count;
              found := false;
            endif;
          endfor;
          value.count := value.count + 1;
          value.tail := s;
          if context_stage[p].last then
            r.discard := false;
            r.plane := p;
            r.source := x;
            r.packet := value.packet;
            r.head := value.head;
            r.cells := value.count;
            push_packet(pending[p], r);
            value.active := false;
            undefine value.head;
            value.count := 0;
          endif;
        else
          -- no slot: the packet is discarded and the rest of it dropped
          if value.active then
            r.discard := true;
            r.plane := p;
            r.source := x;
            r.packet := value.packet;
            r.head := value.head;
            r.cells := value.count;
            push_packet(pending[p], r);
            value.active := false;
            undefine value.head;
            value.count := 0;
          endif;
          value.dropping := !context_stage[p].last;
        endif;
      endif;

      if !stall[p] then
        write_back[p].valid := true;
        write_back[p].source := x;
        write_back[p].value := value;
      endif;
    endif;
  endfor;

  -- link operations, chosen before the egress bank is known
  for p: plane_t do
    if grant[p] > 0 then
      busy[bank_of(queue[p][grant[p] - 1].slot)] := true;
    endif;
  endfor;
  for k: bank_t do
    if !busy[k] & !taken[k] then
      if pool[k].count = 0 & list_head[k] != -1 then
        pop[k] := true;
      elsif pool[k].count = POOL then
        push[k] := true;
      endif;
    endif;
  endfor;

  -- egress has the link macro, except in a pause, which gives it to a push
  if egress_bank != -1 then
    if pause then
      push[egress_bank] := !taken[egress_bank];
      pop[egress_bank] := false;
    else
      push[egress_bank] := false;
      pop[egress_bank] := false;
    endif;
  endif;

  -- link writes of the write queues
  for p: plane_t do
    if grant[p] > 0 then
      entry := queue[p][grant[p] - 1];
      if egress_bank != -1 & bank_of(entry.slot) = egress_bank then
        if !FREE_AFTER_WRITE then
          queue[p][grant[p] - 1].valid := false;
          undefine queue[p][grant[p] - 1].slot;
          undefine queue[p][grant[p] - 1].next;
          undefine queue[p][grant[p] - 1].tag;
          set_owner(entry.slot, QUEUED, STORED);
        endif;
      else
        undefine link[entry.slot];
        link[entry.slot].next := entry.next;
        link[entry.slot].tag := entry.tag;
        set_owner(entry.slot, QUEUED, STORED);
        queue[p][grant[p] - 1].valid := false;
        undefine queue[p][grant[p] - 1].slot;
        undefine queue[p][grant[p] - 1].next;
        undefine queue[p][grant[p] - 1].tag;
      endif;
    endif;
  endfor;

  -- free-list pops and pushes, two slots a node
  for k: bank_t do
    if pop[k] then
      node := list_head[k];
      spare := link[node].spare;
      list_head[k] := link[node].next;
      set_owner(node, LISTED, POOLED);
      set_owner(spare, LISTED, POOLED);
      undefine link[node];
      pool_add(k, node);
      pool_add(k, spare);
    elsif push[k] then
      node := pool_take(k);
      spare := pool_take(k);
      set_owner(node, POOLED, LISTED);
      set_owner(spare, POOLED, LISTED);
      undefine link[node];
      link[node].next := list_head[k];
      link[node].spare := spare;
      list_head[k] := node;
    endif;
  endfor;

  -- egress chase, one cell a cycle, each read returns its slot
  if chase_active & !pause then
    s := chase_slot;
    assert owner[s] = STORED "the chase reads a slot that holds no written cell";
    assert link[s].tag.plane = chase.plane & link[s].tag.source = chase.source
           & link[s].tag.packet = chase.packet & link[s].tag.index = chase_index
           "the chase reads another packet's cell";
    set_owner(s, STORED, POOLED);
    pool_add(bank_of(s), s);
    if chase_index + 1 = chase.cells then
      chase_active := false;
      undefine chase;
      undefine chase_slot;
      undefine chase_index;
    else
      chase_slot := link[s].next;
      chase_index := chase_index + 1;
    endif;
    undefine link[s];
  endif;

  -- reports leave a plane in order, once their cells are written
  for p: plane_t do
    if pending[p].count > 0 then
      r := pending[p].entry[0];
      if !REPORT_AFTER_WRITES | !packet_queued(p, r.source, r.packet) then
        pop_packet(pending[p]);
        if r.cells > 0 then
          push_packet(releases, r);
        endif;
      endif;
    endif;
  endfor;

  -- next packet for the reader
  if !chase_active & releases.count > 0 then
    chase := releases.entry[0];
    pop_packet(releases);
    assert chase.packet = expect[chase.plane][chase.source] "packets of a source leave out of order";
    expect[chase.plane][chase.source] := !chase.packet;
    chase_active := true;
    chase_slot := chase.head;
    chase_index := 0;
  endif;

  -- context macro: read at this edge, written at this edge, so the read sees the old value
  for p: plane_t do
    if !stall[p] then
      if read_stage[p].valid then
        read_data[p] := context[p][read_stage[p].source];
      else
        undefine read_data[p];
      endif;
      if write_back[p].valid then
        context[p][write_back[p].source] := write_back[p].value;
        forward[p] := write_back[p];
      else
        undefine forward[p];
        forward[p].valid := false;
      endif;
      context_stage[p] := read_stage[p];
      if arrival[p] = 0 then
        undefine read_stage[p];
        read_stage[p].valid := false;
      else
        read_stage[p].valid := true;
        read_stage[p].source := (arrival[p] - 1) / 2;
        read_stage[p].last := (arrival[p] - 1) % 2 = 1;
        if sent[p][read_stage[p].source] = 0 then
          packets[p] := packets[p] + 1;
        endif;
        if read_stage[p].last then
          sent[p][read_stage[p].source] := 0;
        else
          sent[p][read_stage[p].source] := sent[p][read_stage[p].source] + 1;
        endif;
      endif;
    endif;
  endfor;
end;
end;


-- properties

invariant "a quiet slice holds every slot in a pool, a free list or a context"
  quiet() -> forall s: slot_t do owner[s] = POOLED | owner[s] = LISTED | owner[s] = TAIL endforall;

invariant "every context owns its tail"
  forall p: plane_t do forall x: source_t do
    owner[context[p][x].tail] = TAIL | owner[context[p][x].tail] = QUEUED
  endforall endforall;

liveness "the pipeline can always drain"
  quiet();
