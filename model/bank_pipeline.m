const
  -- SIZE
  PORTS: 2;                   -- 0 write port, 1 read port
  WRITE_PORTS: 1;
  SLOTS: 2;                   -- reorder buffer slots of the write port
  READ_SLOTS: 1;              -- reorder buffer slots of the read port
  LINES: 2;                   -- two lines competing for the one row
  ENTRIES: 2;                 -- entries of the row in this bank
  VALUES: 3;
  QUEUE_DEPTH: 4;
  WRITEBACKS: 2;
  WRITE_LIMIT: 2;             -- lane writes in one run
  READ_LIMIT: 2;              -- lane reads in one run
  FLUSH_LIMIT: 1;             -- flush commands in one run
  OTHER_LIMIT: 1;             -- misses of other banks in one run

  -- TIMING
  HIT_CYCLES: 2;              -- queue entry to answer for a hit that never waits
  AGE_MAX: 3;
  NO_REQUEST: PORTS*LINES*ENTRIES;

type
  PortId: 0..PORTS-1;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  LineId: 0..LINES-1;
  EntryId: 0..ENTRIES-1;
  TileId: 0..LINES*ENTRIES-1;
  PortChoice: 0..PORTS*LINES*ENTRIES;     -- port and tile, the last value is no request
  MemoryAction: enum { MEMORY_IDLE, MEMORY_WRITE, MEMORY_READ };
  Event: enum { NO_EVENT, OTHER_MISS_0, OTHER_MISS_1, FLUSH_COMMAND };
  Value: 0..VALUES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  WritebackIndex: 0..WRITEBACKS-1;
  WritebackCount: 0..WRITEBACKS;
  WriteCount: 0..WRITE_LIMIT;
  ReadCount: 0..READ_LIMIT;
  FlushCount: 0..FLUSH_LIMIT;
  OtherCount: 0..OTHER_LIMIT;
  Age: 0..AGE_MAX;
  Gap: 0..2;

  SlotState: enum { S_FREE, S_QUEUED, S_PARKED, S_REPLAY, S_DONE };

  Slot: record
    state: SlotState;
    tile: TileId;
    result: Value;
  end;

  ReorderBuffer: record
    head: SlotId;
    count: SlotCount;
    slot: array [SlotId] of Slot;
  end;

  Expected: record
    count: SlotCount;
    tile: array [SlotId] of TileId;
  end;

  Request: record
    touch: boolean;
    port: PortId;
    slot: SlotId;
    line: LineId;
    entry: EntryId;
    age: Age;
    waited: boolean;
  end;

  RowValue: record
    valid: boolean;
    dirty: boolean;
    tag: LineId;
    data: array [EntryId] of Value;
  end;

  Operation: enum { OP_NONE, OP_REQUEST, OP_WRITE, OP_EVICT_READ, OP_INVALIDATE, OP_INSTALL,
                    OP_FLUSH_READ, OP_FLUSH_CLEAR };

  MshrPhase: enum { M_IDLE, M_EVICT_READ, M_INVALIDATE, M_WRITEBACK, M_FILL, M_FILL_WAIT,
                    M_INSTALL, M_RELEASE, M_FLUSH_READ, M_FLUSH_WRITEBACK, M_FLUSH_CLEAR,
                    M_FLUSH_RELEASE };

  Mshr: record
    phase: MshrPhase;
    granted: boolean;                     -- its maintenance slot is taken for the next cycle
    line: LineId;
    victim: RowValue;
    fill: array [EntryId] of Value;
  end;

  Writeback: record
    line: LineId;
    data: array [EntryId] of Value;
  end;

  FlushPhase: enum { F_IDLE, F_WAIT_ROW, F_ROW, F_DRAIN };

var
  rob: array [PortId] of ReorderBuffer;
  expected: array [PortId] of Expected;
  last_line: array [PortId] of LineId;
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;

  -- PIPELINE
  slot_op: Operation;                     -- owner of this cycle's SRAM slot
  slot_request: Request;
  compare_valid: boolean;
  compare_request: Request;
  compare_row: RowValue;                  -- SRAM output of the last cycle's read

  -- ROW, LOCK AND MISS BUFFER
  row: RowValue;
  locked: boolean;
  mshr: Mshr;
  flush_phase: FlushPhase;

  -- MEMORY
  writebacks: WritebackCount;
  writeback: array [WritebackIndex] of Writeback;
  fill_pending: boolean;
  fill_line: LineId;
  store: array [TileId] of Value;

  -- GHOST STATE
  writes: WriteCount;
  reads: ReadCount;
  flushes: FlushCount;
  others: OtherCount;
  finished: boolean;
  write_gap: Gap;                         -- cycles between this and the last read-modify-write, saturating
  truth: array [TileId] of Value;
  allowed: array [TileId] of array [Value] of boolean;

-- FUNCTIONS

function TileOf(line: LineId; entry: EntryId): TileId;
begin
  return line * ENTRIES + entry;
end;

function IsWritePort(port: PortId): boolean;
begin
  return port < WRITE_PORTS;
end;

function SlotLimit(port: PortId): SlotCount;
begin
  if port < WRITE_PORTS then
    return SLOTS;
  end;
  return READ_SLOTS;
end;

function WritebackWaiting(line: LineId): boolean;
begin
  return exists i: WritebackIndex do i < writebacks & writeback[i].line = line endexists;
end;

function ReplayPending(): boolean;
begin
  return exists p: PortId do exists s: SlotId do rob[p].slot[s].state = S_REPLAY endexists endexists;
end;

function WantsSlot(phase: MshrPhase): boolean;
begin
  return phase = M_EVICT_READ | phase = M_INVALIDATE | phase = M_INSTALL
       | phase = M_FLUSH_READ | phase = M_FLUSH_CLEAR;
end;

procedure Push(touch: boolean; port: PortId; slot: SlotId; line: LineId; entry: EntryId);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  alias e: queue[queue_count] do
    e.touch := touch;
    if touch then
      undefine e.port;
      undefine e.slot;
    else
      e.port := port;
      e.slot := slot;
    end;
    e.line := line;
    e.entry := entry;
    e.age := 0;
    e.waited := false;
  end;
  queue_count := queue_count + 1;
end;

procedure PopHead();
begin
  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure AppendWriteback(line: LineId; victim: RowValue);
begin
  assert writebacks < WRITEBACKS "writeback list overflow";
  writeback[writebacks].line := line;
  writeback[writebacks].data := victim.data;
  writebacks := writebacks + 1;
end;

procedure Commit(tile: TileId; new: Value);
begin
  truth[tile] := new;
  if flush_phase != F_IDLE then
    allowed[tile][new] := true;
  end;
end;

procedure Answer(port: PortId; slot: SlotId; result: Value);
begin
  if rob[port].slot[slot].state != S_QUEUED then
    error "answer for a slot that is not waiting";
  end;
  rob[port].slot[slot].result := result;
  rob[port].slot[slot].state := S_DONE;
end;

procedure ReleaseParked();
begin
  for p: PortId do
    for s: SlotId do
      if rob[p].slot[s].state = S_PARKED then
        rob[p].slot[s].state := S_REPLAY;
      end;
    end;
  end;
end;

procedure FreeMshr();
begin
  mshr.phase := M_IDLE;
  mshr.granted := false;
  undefine mshr.line;
  undefine mshr.victim;
  undefine mshr.fill;
end;

procedure Allocate(line: LineId);
begin
  mshr.phase := M_EVICT_READ;
  mshr.granted := false;
  mshr.line := line;
end;

procedure EmitAnswer(p: PortId);
begin
  if rob[p].count > 0 & rob[p].slot[rob[p].head].state = S_DONE then
    alias head: rob[p].slot[rob[p].head] do
      if expected[p].count = 0 | expected[p].tile[0] != head.tile then
        error "answer out of request order";
      end;
      head.state := S_FREE;
      undefine head.tile;
      undefine head.result;
    end;
    for i: SlotId do
      if i + 1 < expected[p].count then
        expected[p].tile[i] := expected[p].tile[i + 1];
      end;
    end;
    expected[p].count := expected[p].count - 1;
    undefine expected[p].tile[expected[p].count];
    rob[p].head := (rob[p].head + 1) % SLOTS;
    rob[p].count := rob[p].count - 1;
    if rob[p].count = 0 then
      rob[p].head := 0;
    end;
  end;
end;

procedure PortRequest(p: PortId; choice: TileId);
var s: SlotId;
var line: LineId;
begin
  -- A release in this cycle can fill the queue with replays, and the lane then holds its request.
  if queue_count = QUEUE_DEPTH | ReplayPending() then
    return;
  end;
  if IsWritePort(p) then
    writes := writes + 1;
  else
    reads := reads + 1;
  end;
  line := choice / ENTRIES;
  s := (rob[p].head + rob[p].count) % SLOTS;
  assert rob[p].slot[s].state = S_FREE "reorder slot taken twice";
  rob[p].slot[s].state := S_QUEUED;
  rob[p].slot[s].tile := choice;
  rob[p].count := rob[p].count + 1;
  expected[p].tile[expected[p].count] := choice;
  expected[p].count := expected[p].count + 1;
  Push(false, p, s, line, choice % ENTRIES);

  -- Next-line touch, lowest priority, dropped when the queue is full.
  if isundefined(last_line[p]) | last_line[p] != line then
    if queue_count < QUEUE_DEPTH then
      Push(true, 0, 0, (line + 1) % LINES, 0);
    end;
  end;
  last_line[p] := line;
end;

-- START

startstate "after sweep"
begin
  for p: PortId do
    rob[p].head := 0;
    rob[p].count := 0;
    for s: SlotId do
      rob[p].slot[s].state := S_FREE;
      undefine rob[p].slot[s].tile;
      undefine rob[p].slot[s].result;
    end;
    expected[p].count := 0;
    undefine expected[p].tile;
    undefine last_line[p];
  end;
  undefine queue;
  queue_count := 0;
  slot_op := OP_NONE;
  undefine slot_request;
  compare_valid := false;
  undefine compare_request;
  undefine compare_row;
  row.valid := false;
  row.dirty := false;
  undefine row.tag;
  undefine row.data;
  locked := false;
  FreeMshr();
  flush_phase := F_IDLE;
  writebacks := 0;
  undefine writeback;
  fill_pending := false;
  undefine fill_line;
  for t: TileId do
    store[t] := 0;
    truth[t] := 0;
  end;
  undefine allowed;
  writes := 0;
  reads := 0;
  flushes := 0;
  others := 0;
  write_gap := 2;
  finished := false;
end;

-- ONE CLOCK CYCLE

ruleset port_choice: PortChoice; memory: MemoryAction; event: Event do
  rule "cycle"
    (port_choice = NO_REQUEST
     | (rob[port_choice / (LINES * ENTRIES)].count < SlotLimit(port_choice / (LINES * ENTRIES))
        & (IsWritePort(port_choice / (LINES * ENTRIES)) -> writes < WRITE_LIMIT)
        & (!IsWritePort(port_choice / (LINES * ENTRIES)) -> reads < READ_LIMIT)
        & queue_count < QUEUE_DEPTH & !ReplayPending()))
    & (memory = MEMORY_WRITE -> writebacks > 0)
    & (memory = MEMORY_READ -> fill_pending)
    & (event = OTHER_MISS_0 | event = OTHER_MISS_1 -> (others < OTHER_LIMIT & mshr.phase = M_IDLE))
    & (event = FLUSH_COMMAND -> (flushes < FLUSH_LIMIT & flush_phase = F_IDLE))
  ==>
  var lock_seen: boolean;
  var hit: boolean;
  var old: Value;
  var new_compare_valid: boolean;
  var new_compare_request: Request;
  var new_compare_row: RowValue;
  var next_op: Operation;
  var next_request: Request;
  var wrote: boolean;
  begin
    lock_seen := locked;
    new_compare_valid := false;
    undefine new_compare_request;
    undefine new_compare_row;
    wrote := false;

    -- OTHER BANKS AND FLUSH COMMAND
    -- The miss buffer takes the misses of one cycle in a fixed order, so a bank missing in the
    -- same cycle finds the MSHR that another bank has just allocated.
    if event = OTHER_MISS_0 | event = OTHER_MISS_1 then
      others := others + 1;
      if event = OTHER_MISS_0 then
        Allocate(0);
      else
        Allocate(1);
      end;
      locked := true;
    end;
    if event = FLUSH_COMMAND then
      flushes := flushes + 1;
      for t: TileId do
        for v: Value do
          allowed[t][v] := v = truth[t];
        end;
      end;
      flush_phase := F_WAIT_ROW;
    end;
    if flush_phase = F_WAIT_ROW & mshr.phase = M_IDLE then
      mshr.phase := M_FLUSH_READ;
      mshr.granted := false;
      locked := true;
      flush_phase := F_ROW;
    end;

    -- COMPARE AND MERGE
    if compare_valid then
      alias request: compare_request do
        hit := compare_row.valid & !lock_seen;
        if hit then
          hit := compare_row.tag = request.line;
        end;
        if request.touch then
          if !hit & mshr.phase = M_IDLE then
            Allocate(request.line);
            locked := true;
          end;
        elsif hit then
          old := compare_row.data[request.entry];
          if old != truth[TileOf(request.line, request.entry)] then
            error "lookup sees a stale entry";
          end;
          if !request.waited & request.age != HIT_CYCLES then
            error "hit without conflict not answered in time";
          end;
          if IsWritePort(request.port) then
            if slot_op != OP_WRITE then
              error "read-modify-write without its slot";
            end;
            if write_gap = 0 then
              error "read-modify-writes in consecutive cycles";
            end;
            cover "read-modify-writes two cycles apart" write_gap = 1;
            row := compare_row;
            row.data[request.entry] := (old + 1) % VALUES;
            row.dirty := true;
            Commit(TileOf(request.line, request.entry), row.data[request.entry]);
            wrote := true;
            Answer(request.port, request.slot, row.data[request.entry]);
          else
            Answer(request.port, request.slot, old);
          end;
        else
          if rob[request.port].slot[request.slot].state != S_QUEUED then
            error "miss for a slot that is not waiting";
          end;
          if mshr.phase = M_IDLE then
            Allocate(request.line);
            locked := true;
          end;
          rob[request.port].slot[request.slot].state := S_PARKED;
        end;
      end;
    end;

    -- SRAM SLOT
    switch slot_op
    case OP_REQUEST:
      new_compare_valid := true;
      new_compare_request := slot_request;
      new_compare_row := row;
    case OP_EVICT_READ:
      mshr.victim := row;
      mshr.phase := M_INVALIDATE;
    case OP_INVALIDATE:
      row.valid := false;
      row.dirty := false;
      undefine row.tag;
      undefine row.data;
      mshr.phase := M_WRITEBACK;
    case OP_INSTALL:
      if row.valid then
        error "install over a live line";
      end;
      row.valid := true;
      row.dirty := false;
      row.tag := mshr.line;
      row.data := mshr.fill;
      mshr.phase := M_RELEASE;
    case OP_FLUSH_READ:
      mshr.victim := row;
      mshr.phase := M_FLUSH_WRITEBACK;
    case OP_FLUSH_CLEAR:
      -- The tag word is rewritten from the value read, because the tag SRAM has no write mask.
      row := mshr.victim;
      row.dirty := false;
      mshr.phase := M_FLUSH_RELEASE;
    else
    end;
    if slot_op != OP_NONE & slot_op != OP_REQUEST & slot_op != OP_WRITE then
      mshr.granted := false;
    end;
    if wrote then
      write_gap := 0;
    elsif write_gap < 2 then
      write_gap := write_gap + 1;
    end;

    -- MISS HANDLER STEPS WITHOUT A SLOT
    switch mshr.phase
    case M_WRITEBACK:
      if !(mshr.victim.valid & mshr.victim.dirty) then
        undefine mshr.victim;
        mshr.phase := M_FILL;
      elsif writebacks < WRITEBACKS then
        AppendWriteback(mshr.victim.tag, mshr.victim);
        undefine mshr.victim;
        mshr.phase := M_FILL;
      end;
    case M_FILL:
      if !fill_pending & !WritebackWaiting(mshr.line) then
        fill_pending := true;
        fill_line := mshr.line;
        mshr.phase := M_FILL_WAIT;
      end;
    case M_RELEASE:
      locked := false;
      ReleaseParked();
      FreeMshr();
    case M_FLUSH_WRITEBACK:
      if !(mshr.victim.valid & mshr.victim.dirty) then
        mshr.phase := M_FLUSH_CLEAR;
      elsif writebacks < WRITEBACKS then
        AppendWriteback(mshr.victim.tag, mshr.victim);
        mshr.phase := M_FLUSH_CLEAR;
      end;
    case M_FLUSH_RELEASE:
      locked := false;
      ReleaseParked();
      FreeMshr();
      flush_phase := F_DRAIN;
    else
    end;

    -- MEMORY
    if memory = MEMORY_WRITE then
      for e: EntryId do
        store[TileOf(writeback[0].line, e)] := writeback[0].data[e];
      end;
      for i: WritebackIndex do
        if i + 1 < writebacks then
          writeback[i] := writeback[i + 1];
        end;
      end;
      writebacks := writebacks - 1;
      undefine writeback[writebacks];
    end;
    if memory = MEMORY_READ then
      if mshr.phase != M_FILL_WAIT | mshr.line != fill_line then
        error "read data for no waiting fill";
      end;
      for e: EntryId do
        mshr.fill[e] := store[TileOf(fill_line, e)];
      end;
      mshr.phase := M_INSTALL;
      fill_pending := false;
      undefine fill_line;
    end;

    -- FLUSH END
    if flush_phase = F_DRAIN & writebacks = 0 then
      for t: TileId do
        if !allowed[t][store[t]] then
          error "flush done but the store misses an entry written before the flush";
        end;
      end;
      undefine allowed;
      flush_phase := F_IDLE;
    end;

    -- CROSSBAR INTO THE QUEUE
    -- Replays enter first, and port requests wait while any replay waits for room.
    for p: PortId do
      for s: SlotId do
        if rob[p].slot[s].state = S_REPLAY & queue_count < QUEUE_DEPTH then
          rob[p].slot[s].state := S_QUEUED;
          Push(false, p, s, rob[p].slot[s].tile / ENTRIES, rob[p].slot[s].tile % ENTRIES);
        end;
      end;
    end;
    if port_choice != NO_REQUEST then
      PortRequest(port_choice / (LINES * ENTRIES), port_choice % (LINES * ENTRIES));
    end;

    -- ARBITRATION FOR THE NEXT SLOT
    undefine next_request;
    if slot_op = OP_REQUEST & !slot_request.touch & IsWritePort(slot_request.port) then
      next_op := OP_WRITE;
    elsif WantsSlot(mshr.phase) & !mshr.granted then
      switch mshr.phase
      case M_EVICT_READ:
        next_op := OP_EVICT_READ;
      case M_INVALIDATE:
        next_op := OP_INVALIDATE;
      case M_INSTALL:
        next_op := OP_INSTALL;
      case M_FLUSH_READ:
        next_op := OP_FLUSH_READ;
      else
        next_op := OP_FLUSH_CLEAR;
      end;
      mshr.granted := true;
    elsif queue_count > 0 then
      next_op := OP_REQUEST;
      next_request := queue[0];
      PopHead();
    else
      next_op := OP_NONE;
    end;

    -- PIPELINE REGISTERS
    slot_op := next_op;
    slot_request := next_request;
    if slot_op = OP_REQUEST then
      if slot_request.age < AGE_MAX then
        slot_request.age := slot_request.age + 1;
      end;
    end;
    compare_valid := new_compare_valid;
    compare_request := new_compare_request;
    compare_row := new_compare_row;
    if compare_valid then
      if compare_request.age < AGE_MAX then
        compare_request.age := compare_request.age + 1;
      end;
    end;
    for i: QueueIndex do
      if i < queue_count then
        queue[i].waited := true;
        if queue[i].age < AGE_MAX then
          queue[i].age := queue[i].age + 1;
        end;
      end;
    end;

    -- ANSWERS
    for p: PortId do
      EmitAnswer(p);
    end;
  end;
endruleset;

-- END OF RUN

-- A cycle that changes nothing is reported as a deadlock, so the drained end of a run toggles a marker.
rule "run complete"
  writes = WRITE_LIMIT & reads = READ_LIMIT & flushes = FLUSH_LIMIT & others = OTHER_LIMIT
  & forall p: PortId do rob[p].count = 0 endforall
  & queue_count = 0 & slot_op = OP_NONE & !compare_valid
  & flush_phase = F_IDLE & mshr.phase = M_IDLE & writebacks = 0 & !fill_pending
==>
begin
  finished := !finished;
end;

-- PROPERTIES

invariant "reorder buffer and lane agree"
  forall p: PortId do rob[p].count = expected[p].count endforall;

invariant "open row is not half installed"
  !locked -> (mshr.phase = M_IDLE | mshr.phase = M_EVICT_READ);

