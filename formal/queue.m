-- Queue pointer pipeline against SDRAM write completion and reads.

-- SIZES AND SWITCHES
const
  QUEUES: 2;               -- queue 1 is the higher class
  SLOTS: 2;                -- frame slots per ring
  DEPTH: 2;                -- every FIFO, and the prefetch credit
  LIMIT_LOW: 3;            -- total occupancy that refuses queue 0
  BYPASS: true;            -- stage 1 takes stage 2's result for the same queue
  COMMIT_CHECK: true;      -- stage 2 cancels a read that would pass the commit pointer
  FULL_RESET: true;        -- a memory reset clears both sides of every crossing FIFO
  MEM_RESET: true;         -- memory domain resets while traffic runs
  READ_AHEAD: true;        -- a read may go ahead of the writes queued before it
  EARLY_DONE: false;       -- a write completes when the controller takes it

type
  Queue: 0..QUEUES-1;
  Slot: 0..SLOTS-1;
  Pointer: 0..2*SLOTS-1;
  Count: 0..SLOTS;
  FrameId: 0..2*SLOTS-1;   -- arrival number of a frame within its queue
  Owner: enum { FREE, WRITING, COMMITTED, READING };
  OpKind: enum { ENQUEUE, COMMIT, DEQUEUE, RELEASE };
  CmdKind: enum { WRITE, READ };
  Entry: record
    write: Pointer;        -- next slot to allocate
    commit: Pointer;       -- next slot whose write completion is awaited
    read: Pointer;         -- next slot to read
    used: Count;           -- slots allocated and not yet released
  end;
  Op: record
    valid: boolean;
    kind: OpKind;
    queue: Queue;
    slot: Slot;
    entry: Entry;          -- table read in stage 1, meaningful in stage 2
  end;
  Item: record
    kind: CmdKind;         -- command FIFO only
    queue: Queue;
    slot: Slot;            -- not kept in the prefetch FIFO
    frame: FrameId;        -- write commands, read data and prefetch
    completed: boolean;    -- write command whose completion has left early
  end;
  Fifo: record
    items: array [0..DEPTH-1] of Item;
    count: 0..DEPTH;
  end;

var
  -- queue manager
  table: array [Queue] of Entry;
  stage1: Op;
  stage2: Op;
  reads_out: 0..DEPTH;     -- dequeues issued and not yet in the prefetch FIFO
  prefetch: Fifo;

  -- crossing FIFOs
  cmds: Fifo;
  dones: Fifo;
  datas: Fifo;

  -- SDRAM and checks
  memory: array [Queue] of array [Slot] of FrameId;
  owner: array [Queue] of array [Slot] of Owner;
  written: array [Queue] of array [Slot] of FrameId;
  arrivals: array [Queue] of FrameId;
  departures: array [Queue] of FrameId;

-- HELPERS
function slot_of(p: Pointer): Slot;
begin
  return p % SLOTS;
end;

function next_pointer(p: Pointer): Pointer;
begin
  return (p + 1) % (2*SLOTS);
end;

function ahead(a: Pointer; b: Pointer): Pointer;
begin
  if a >= b then return a - b; end;
  return a + 2*SLOTS - b;
end;

function next_frame(f: FrameId): FrameId;
begin
  return (f + 1) % (2*SLOTS);
end;

function total(): 0..QUEUES*SLOTS;
var sum: 0..QUEUES*SLOTS;
begin
  sum := 0;
  for q: Queue do sum := sum + table[q].used; end;
  return sum;
end;

function limit(q: Queue): 0..QUEUES*SLOTS;
begin
  if q = 0 then return LIMIT_LOW; end;
  return QUEUES*SLOTS;
end;

function issuing(o: Op): boolean;
begin
  return o.valid & (o.kind = ENQUEUE | o.kind = DEQUEUE);
end;

procedure clear_op(var o: Op);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.queue;
  undefine o.slot;
  undefine o.entry;
end;

procedure clear_fifo(var f: Fifo);
begin
  undefine f.items;
  f.count := 0;
end;

procedure push(var f: Fifo; item: Item);
begin
  assert f.count < DEPTH "FIFO overflow";
  f.items[f.count] := item;
  f.count := f.count + 1;
end;

procedure command(k: CmdKind; q: Queue; s: Slot);
var item: Item;
begin
  undefine item;
  item.kind := k;
  item.queue := q;
  item.slot := s;
  if k = WRITE then item.frame := written[q][s]; end;
  push(cmds, item);
end;

procedure drop(var f: Fifo; position: 0..DEPTH-1);
begin
  for i: 0..DEPTH-2 do
    if i >= position then f.items[i] := f.items[i+1]; end;
  end;
  undefine f.items[DEPTH-1];
  f.count := f.count - 1;
end;

procedure drop_head(var f: Fifo);
begin
  drop(f, 0);
end;

-- A write ahead of a read in the command FIFO stands for a write set aside
-- in the controller's write queue.
function queued_before(position: 0..DEPTH-1): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < position & cmds.items[i].kind = WRITE
       & cmds.items[i].queue = cmds.items[position].queue
       & cmds.items[i].slot = cmds.items[position].slot then
      return true;
    end;
  end;
  return false;
end;

-- Every command ahead of position is a write, and with completed, one whose
-- completion has left.
function writes_before(position: 0..DEPTH-1; completed: boolean): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < position
       & (cmds.items[i].kind = READ | completed & isundefined(cmds.items[i].completed)) then
      return false;
    end;
  end;
  return true;
end;

procedure claim(q: Queue; s: Slot; previous: Owner; following: Owner);
begin
  assert owner[q][s] = previous "slot owned by someone else";
  owner[q][s] := following;
end;

-- Stage 2 applies one operation to the entry read in stage 1 and returns the
-- entry it writes back. A cancelled operation writes the entry unchanged.
procedure execute(var o: Op; var e: Entry);
var s: Slot;
begin
  e := o.entry;
  switch o.kind
  case ENQUEUE:
    if e.used < SLOTS & total() < limit(o.queue) then
      s := slot_of(e.write);
      claim(o.queue, s, FREE, WRITING);
      written[o.queue][s] := arrivals[o.queue];
      command(WRITE, o.queue, s);
      arrivals[o.queue] := next_frame(arrivals[o.queue]);
      e.write := next_pointer(e.write);
      e.used := e.used + 1;
    end;
  case COMMIT:
    assert o.slot = slot_of(e.commit) "write completion out of order";
    claim(o.queue, o.slot, WRITING, COMMITTED);
    e.commit := next_pointer(e.commit);
  case DEQUEUE:
    if COMMIT_CHECK & e.read = e.commit then
      reads_out := reads_out - 1;
    else
      s := slot_of(e.read);
      claim(o.queue, s, COMMITTED, READING);
      command(READ, o.queue, s);
      e.read := next_pointer(e.read);
    end;
  case RELEASE:
    claim(o.queue, o.slot, READING, FREE);
    e.used := e.used - 1;
  end;
end;

-- Frame numbers restart with the rings, and a stale read word is renumbered
-- with them. The checks only compare frame numbers with each other, so this
-- merges states that differ in nothing but an offset.
procedure lose_rings();
begin
  for i: 0..DEPTH-1 do
    if i < datas.count then
      datas.items[i].frame :=
        (datas.items[i].frame + 2*SLOTS - arrivals[datas.items[i].queue]) % (2*SLOTS);
    end;
  end;
  for q: Queue do
    table[q].write := 0;
    table[q].commit := 0;
    table[q].read := 0;
    table[q].used := 0;
    arrivals[q] := 0;
    departures[q] := 0;
    for s: Slot do
      owner[q][s] := FREE;
      undefine memory[q][s];
      undefine written[q][s];
    end;
  end;
  clear_op(stage1);
  clear_op(stage2);
  reads_out := 0;
  clear_fifo(prefetch);
  clear_fifo(cmds);
  if FULL_RESET then
    clear_fifo(dones);
    clear_fifo(datas);
  end;
end;

startstate
begin
  undefine table;
  for q: Queue do
    table[q].write := 0;
    table[q].commit := 0;
    table[q].read := 0;
    table[q].used := 0;
    arrivals[q] := 0;
    departures[q] := 0;
  end;
  undefine memory;
  undefine written;
  for q: Queue do for s: Slot do owner[q][s] := FREE; end; end;
  clear_op(stage1);
  clear_op(stage2);
  reads_out := 0;
  clear_fifo(prefetch);
  clear_fifo(cmds);
  clear_fifo(dones);
  clear_fifo(datas);
end;

-- CORE CYCLE
-- One rule is one core_clk edge. The synchronizers of the two return FIFOs
-- may or may not show their head this cycle, which lets completions and read
-- data cross in either order. A frame may arrive, and the mapper may pop.
ruleset arrival: 0..QUEUES; see_done: boolean; see_data: boolean; pop: boolean do
rule "core cycle"
  !(see_done & see_data) & (!pop | prefetch.count > 0)
  & (!see_done | dones.count > 0) & (!see_data | datas.count > 0)
==>
var
  result: Entry;
  before: Entry;
  next: Op;
  arrived: Item;
  busy: 0..1;
begin
  -- mapper side
  if pop then drop_head(prefetch); end;

  -- stage 1 reads the table in the same edge as stage 2 writes it
  if stage1.valid then before := table[stage1.queue]; end;

  -- stage 2 writes back
  if stage2.valid then
    execute(stage2, result);
    table[stage2.queue] := result;
  end;

  -- read-after-write bypass
  if stage1.valid then
    if BYPASS & stage2.valid & stage2.queue = stage1.queue then
      stage1.entry := result;
    else
      stage1.entry := before;
    end;
  end;
  stage2 := stage1;

  -- selection: completion, release, dequeue, enqueue
  clear_op(next);
  busy := 0;
  if issuing(stage1) then busy := busy + 1; end;
  if see_done then
    next.valid := true;
    next.kind := COMMIT;
    next.queue := dones.items[0].queue;
    next.slot := dones.items[0].slot;
    drop_head(dones);
  elsif see_data then
    arrived := datas.items[0];
    assert arrived.frame = written[arrived.queue][arrived.slot] "read returned another frame";
    assert arrived.frame = departures[arrived.queue] "frames left out of order";
    departures[arrived.queue] := next_frame(departures[arrived.queue]);
    undefine arrived.slot;
    push(prefetch, arrived);
    reads_out := reads_out - 1;
    next.valid := true;
    next.kind := RELEASE;
    next.queue := datas.items[0].queue;
    next.slot := datas.items[0].slot;
    drop_head(datas);
  else
    -- scheduler looks at the table as written, without the ops in flight
    for q: Queue do
      if !next.valid & cmds.count + busy < DEPTH
         & reads_out + prefetch.count < DEPTH
         & table[QUEUES-1-q].read != table[QUEUES-1-q].commit then
        next.valid := true;
        next.kind := DEQUEUE;
        next.queue := QUEUES-1-q;
        reads_out := reads_out + 1;
      end;
    end;
    if !next.valid & arrival < QUEUES & cmds.count + busy < DEPTH then
      next.valid := true;
      next.kind := ENQUEUE;
      next.queue := arrival;
    end;
  end;
  stage1 := next;
end;
end;

-- MEMORY CYCLE
procedure execute_command(position: 0..DEPTH-1);
var
  head: Item;
  reply: Item;
begin
  head := cmds.items[position];
  reply := head;
  undefine reply.kind;
  undefine reply.completed;
  if head.kind = WRITE then
    assert owner[head.queue][head.slot] = WRITING "SDRAM write into a slot not being written";
    memory[head.queue][head.slot] := head.frame;
    undefine reply.frame;
    if !EARLY_DONE then push(dones, reply); end;
  else
    assert owner[head.queue][head.slot] = READING "SDRAM read of a slot not being read";
    assert !isundefined(memory[head.queue][head.slot]) "phantom read of a lost slot";
    reply.frame := memory[head.queue][head.slot];
    push(datas, reply);
  end;
  drop(cmds, position);
end;

rule "memory cycle"
  cmds.count > 0
  & (cmds.items[0].kind = WRITE
     & (EARLY_DONE & !isundefined(cmds.items[0].completed) | !EARLY_DONE & dones.count < DEPTH)
     | cmds.items[0].kind = READ & datas.count < DEPTH)
==>
begin
  execute_command(0);
end;

-- Writes complete in order, each before it reaches the SDRAM.
ruleset position: 0..DEPTH-1 do
rule "early completion"
  EARLY_DONE & position < cmds.count & dones.count < DEPTH
  & cmds.items[position].kind = WRITE & isundefined(cmds.items[position].completed)
  & writes_before(position, true)
==>
var reply: Item;
begin
  reply := cmds.items[position];
  undefine reply.kind;
  undefine reply.frame;
  undefine reply.completed;
  push(dones, reply);
  cmds.items[position].completed := true;
end;
end;

-- The controller runs a read ahead of every queued write except one of its
-- own slot. Writes keep their order, reads keep theirs, and no write passes
-- a read. One queued write is the smallest case in which the two meet.
ruleset position: 1..DEPTH-1 do
rule "read ahead"
  READ_AHEAD & position < cmds.count & datas.count < DEPTH
  & cmds.items[position].kind = READ
  & writes_before(position, false) & !queued_before(position)
==>
begin
  execute_command(position);
end;
end;

-- The memory domain reset is taken as one step. The FIFO reset handshake
-- holds both sides not ready for its whole length, so nothing crosses inside it.
rule "memory reset"
  MEM_RESET
==>
begin
  lose_rings();
end;

-- PROPERTIES
invariant "read never passes commit, commit never passes write"
  forall q: Queue do
    ahead(table[q].commit, table[q].read) <= ahead(table[q].write, table[q].read)
    & ahead(table[q].write, table[q].read) <= table[q].used
  end;

invariant "no read waits behind a queued write of its own slot"
  forall position: 0..DEPTH-1 do
    position >= cmds.count | cmds.items[position].kind = WRITE | !queued_before(position)
  end;

cover "both rings full" table[0].used = SLOTS & table[1].used = SLOTS;
cover "two reads in flight" reads_out = 2;
cover "completion waits behind read data" dones.count > 0 & datas.count > 0;
cover "read ahead of a queued write" cmds.count = DEPTH & cmds.items[0].kind = WRITE & cmds.items[DEPTH-1].kind = READ;
cover "queue 0 refused at its limit" total() = LIMIT_LOW & table[0].used < SLOTS;

liveness "queues can drain" MEM_RESET | total() = 0 & prefetch.count = 0 & cmds.count = 0;
liveness "top queue can deliver" MEM_RESET | prefetch.count > 0 & prefetch.items[0].queue = QUEUES-1;
