const
  -- PROTOCOL CHOICES
  FLUSH_TAKES_MSHR: true;     -- a flush row step holds the row's MSHR

  -- SIZE
  PORTS: 2;                   -- 0 write port of lane 0, 1 read port of lane 1
  WRITE_PORTS: 1;
  SLOTS: 2;                   -- reorder buffer slots of the write port
  READ_SLOTS: 1;              -- reorder buffer slots of the read port
  BANKS: 2;
  LINES: 2;                   -- two lines competing for the one row
  VALUES: 3;
  QUEUE_DEPTH: 1;
  WRITEBACKS: 2;              -- writebacks waiting for B (memory write credits)
  WRITE_LIMIT: 2;             -- lane writes in one run
  READ_LIMIT: 2;              -- lane reads in one run
  FLUSH_LIMIT: 1;             -- flush commands in one run

type
  PortId: 0..PORTS-1;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  BankId: 0..BANKS-1;
  LineId: 0..LINES-1;
  TileId: 0..LINES*BANKS-1;
  Value: 0..VALUES-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  WritebackIndex: 0..WRITEBACKS-1;
  WritebackCount: 0..WRITEBACKS;
  WriteCount: 0..WRITE_LIMIT;
  ReadCount: 0..READ_LIMIT;
  FlushCount: 0..FLUSH_LIMIT;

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

  QueueEntry: record
    touch: boolean;
    port: PortId;
    slot: SlotId;
    line: LineId;
  end;

  BankQueue: record
    count: QueueCount;
    entry: array [QueueIndex] of QueueEntry;
  end;

  BankRow: record
    valid: boolean;
    dirty: boolean;
    tag: LineId;
    data: Value;
  end;

  LineData: array [BankId] of Value;

  MshrPhase: enum { M_IDLE, M_READ, M_INVALIDATE, M_WRITEBACK, M_FILL, M_FILL_WAIT,
                    M_INSTALL, M_RELEASE, M_FLUSH };

  Mshr: record
    phase: MshrPhase;
    line: LineId;
    done: array [BankId] of boolean;
    victim_valid: boolean;
    victim_dirty: boolean;
    victim_line: LineId;
    victim_data: LineData;
    fill_data: LineData;
  end;

  Writeback: record
    line: LineId;
    data: LineData;
  end;

  FlushPhase: enum { F_IDLE, F_LOCK, F_READ, F_WRITEBACK, F_CLEAR, F_UNLOCK, F_DRAIN };

  Flush: record
    phase: FlushPhase;
    done: array [BankId] of boolean;
    row: array [BankId] of BankRow;
  end;

var
  rob: array [PortId] of ReorderBuffer;
  expected: array [PortId] of Expected;
  last_line: array [PortId] of LineId;
  queue: array [BankId] of BankQueue;
  row: array [BankId] of BankRow;
  locked: boolean;
  mshr: Mshr;
  writebacks: WritebackCount;
  writeback: array [WritebackIndex] of Writeback;
  fill_pending: boolean;
  fill_line: LineId;
  store: array [TileId] of Value;
  flush: Flush;

  -- GHOST STATE
  writes: WriteCount;
  reads: ReadCount;
  flushes: FlushCount;
  truth: array [TileId] of Value;     -- value of the last committed write
  allowed: array [TileId] of array [Value] of boolean;

-- FUNCTIONS

function TileOf(line: LineId; bank: BankId): TileId;
begin
  return line * BANKS + bank;
end;

function BankOf(tile: TileId): BankId;
begin
  return tile % BANKS;
end;

function LineOf(tile: TileId): LineId;
begin
  return tile / BANKS;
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

function ReplayPending(bank: BankId): boolean;
begin
  return exists p: PortId do exists s: SlotId do
    rob[p].slot[s].state = S_REPLAY & BankOf(rob[p].slot[s].tile) = bank
  endexists endexists;
end;

function WritebackWaiting(line: LineId): boolean;
begin
  return exists i: WritebackIndex do i < writebacks & writeback[i].line = line endexists;
end;

procedure Push(bank: BankId; touch: boolean; port: PortId; slot: SlotId; line: LineId);
begin
  alias q: queue[bank] do
    assert q.count < QUEUE_DEPTH "bank queue overflow";
    q.entry[q.count].touch := touch;
    if touch then
      undefine q.entry[q.count].port;
      undefine q.entry[q.count].slot;
    else
      q.entry[q.count].port := port;
      q.entry[q.count].slot := slot;
    end;
    q.entry[q.count].line := line;
    q.count := q.count + 1;
  end;
end;

procedure Pop(bank: BankId);
begin
  alias q: queue[bank] do
    for i: QueueIndex do
      if i + 1 < q.count then
        q.entry[i] := q.entry[i + 1];
      end;
    end;
    q.count := q.count - 1;
    undefine q.entry[q.count];
  end;
end;

procedure AppendWriteback(line: LineId; data: LineData);
begin
  assert writebacks < WRITEBACKS "writeback list overflow";
  writeback[writebacks].line := line;
  writeback[writebacks].data := data;
  writebacks := writebacks + 1;
end;

procedure Commit(tile: TileId; new: Value);
begin
  truth[tile] := new;
  if flush.phase != F_IDLE then
    allowed[tile][new] := true;
  end;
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
  undefine mshr.line;
  undefine mshr.done;
  undefine mshr.victim_valid;
  undefine mshr.victim_dirty;
  undefine mshr.victim_line;
  undefine mshr.victim_data;
  undefine mshr.fill_data;
end;

procedure AllocateMshr(line: LineId);
begin
  mshr.phase := M_READ;
  mshr.line := line;
  for b: BankId do
    mshr.done[b] := false;
  end;
  mshr.victim_valid := false;
  mshr.victim_dirty := false;
  locked := true;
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
  for b: BankId do
    queue[b].count := 0;
    undefine queue[b].entry;
    row[b].valid := false;
    row[b].dirty := false;
    undefine row[b].tag;
    undefine row[b].data;
  end;
  locked := false;
  FreeMshr();
  writebacks := 0;
  undefine writeback;
  fill_pending := false;
  undefine fill_line;
  for t: TileId do
    store[t] := 0;
    truth[t] := 0;
  end;
  writes := 0;
  reads := 0;
  flushes := 0;
  undefine allowed;
  flush.phase := F_IDLE;
  undefine flush.done;
  undefine flush.row;
end;

-- LANE PORTS

ruleset p: PortId; t: TileId do
  rule "port request"
    rob[p].count < SlotLimit(p)
    & (IsWritePort(p) -> writes < WRITE_LIMIT)
    & (!IsWritePort(p) -> reads < READ_LIMIT)
    & queue[BankOf(t)].count < QUEUE_DEPTH
    & !ReplayPending(BankOf(t))
  ==>
  var s: SlotId;
  begin
    s := (rob[p].head + rob[p].count) % SLOTS;
    assert rob[p].slot[s].state = S_FREE "reorder slot taken twice";
    rob[p].slot[s].state := S_QUEUED;
    rob[p].slot[s].tile := t;
    rob[p].count := rob[p].count + 1;
    expected[p].tile[expected[p].count] := t;
    expected[p].count := expected[p].count + 1;
    Push(BankOf(t), false, p, s, LineOf(t));
    if IsWritePort(p) then
      writes := writes + 1;
    else
      reads := reads + 1;
    end;

    -- Next-line touch, dropped when bank 0 has no room.
    if isundefined(last_line[p]) | last_line[p] != LineOf(t) then
      if queue[0].count < QUEUE_DEPTH & !ReplayPending(0) then
        Push(0, true, 0, 0, (LineOf(t) + 1) % LINES);
      end;
    end;
    last_line[p] := LineOf(t);
  end;
endruleset;

ruleset p: PortId do
  rule "port answer"
    rob[p].count > 0 & rob[p].slot[rob[p].head].state = S_DONE
  ==>
  begin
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
endruleset;

ruleset p: PortId; s: SlotId do
  rule "replay into bank queue"
    rob[p].slot[s].state = S_REPLAY
    & queue[BankOf(rob[p].slot[s].tile)].count < QUEUE_DEPTH
  ==>
  begin
    rob[p].slot[s].state := S_QUEUED;
    Push(BankOf(rob[p].slot[s].tile), false, p, s, LineOf(rob[p].slot[s].tile));
  end;
endruleset;

-- BANKS

ruleset b: BankId do
  rule "bank lookup"
    queue[b].count > 0
  ==>
  var hit: boolean;
  var tile: TileId;
  var old: Value;
  begin
    alias head: queue[b].entry[0] do
      hit := row[b].valid & !locked;
      if hit then
        hit := row[b].tag = head.line;
      end;
      tile := TileOf(head.line, b);

      if head.touch then
        if !hit & mshr.phase = M_IDLE then
          AllocateMshr(head.line);
        end;

      else
        alias slot: rob[head.port].slot[head.slot] do
          if slot.state != S_QUEUED then
            error "lookup for a slot that is not waiting";
          end;
          if hit then
            old := row[b].data;
            if old != truth[tile] then
              error "lookup sees a stale entry";
            end;
            if IsWritePort(head.port) then
              row[b].data := (old + 1) % VALUES;
              row[b].dirty := true;
              Commit(tile, row[b].data);
            end;
            slot.result := row[b].data;
            slot.state := S_DONE;
          elsif mshr.phase != M_IDLE then
            slot.state := S_PARKED;
          else
            AllocateMshr(head.line);
            slot.state := S_PARKED;
          end;
        end;
      end;
    end;
    Pop(b);
  end;
endruleset;

-- MISS HANDLER

ruleset b: BankId do
  rule "evict read"
    mshr.phase = M_READ & !mshr.done[b]
  ==>
  begin
    if row[b].valid then
      if mshr.victim_valid & mshr.victim_line != row[b].tag then
        error "two lines in one row";
      end;
      mshr.victim_valid := true;
      mshr.victim_line := row[b].tag;
      mshr.victim_data[b] := row[b].data;
      if row[b].dirty then
        mshr.victim_dirty := true;
      end;
    end;
    mshr.done[b] := true;
    if forall i: BankId do mshr.done[i] endforall then
      mshr.phase := M_INVALIDATE;
      for i: BankId do
        mshr.done[i] := false;
      end;
    end;
  end;

  rule "evict invalidate"
    mshr.phase = M_INVALIDATE & !mshr.done[b]
  ==>
  begin
    row[b].valid := false;
    row[b].dirty := false;
    undefine row[b].tag;
    undefine row[b].data;
    mshr.done[b] := true;
    if forall i: BankId do mshr.done[i] endforall then
      mshr.phase := M_WRITEBACK;
    end;
  end;

  rule "install"
    mshr.phase = M_INSTALL & !mshr.done[b]
  ==>
  begin
    if row[b].valid then
      error "install over a live line";
    end;
    row[b].valid := true;
    row[b].dirty := false;
    row[b].tag := mshr.line;
    row[b].data := mshr.fill_data[b];
    mshr.done[b] := true;
    if forall i: BankId do mshr.done[i] endforall then
      mshr.phase := M_RELEASE;
    end;
  end;
endruleset;

rule "send writeback"
  mshr.phase = M_WRITEBACK
  & (!(mshr.victim_valid & mshr.victim_dirty) | writebacks < WRITEBACKS)
==>
begin
  if mshr.victim_valid & mshr.victim_dirty then
    AppendWriteback(mshr.victim_line, mshr.victim_data);
  end;
  undefine mshr.victim_valid;
  undefine mshr.victim_dirty;
  undefine mshr.victim_line;
  undefine mshr.victim_data;
  mshr.phase := M_FILL;
end;

rule "send fill"
  mshr.phase = M_FILL & !fill_pending & !WritebackWaiting(mshr.line)
==>
begin
  fill_pending := true;
  fill_line := mshr.line;
  mshr.phase := M_FILL_WAIT;
end;

rule "release"
  mshr.phase = M_RELEASE
==>
begin
  locked := false;
  ReleaseParked();
  FreeMshr();
end;

-- MEMORY

rule "memory write and B"
  writebacks > 0
==>
begin
  for b: BankId do
    store[TileOf(writeback[0].line, b)] := writeback[0].data[b];
  end;
  for i: WritebackIndex do
    if i + 1 < writebacks then
      writeback[i] := writeback[i + 1];
    end;
  end;
  writebacks := writebacks - 1;
  undefine writeback[writebacks];
end;

rule "memory read data"
  fill_pending
==>
begin
  if mshr.phase != M_FILL_WAIT | mshr.line != fill_line then
    error "read data for no waiting fill";
  end;
  for b: BankId do
    mshr.fill_data[b] := store[TileOf(fill_line, b)];
  end;
  for b: BankId do
    mshr.done[b] := false;
  end;
  mshr.phase := M_INSTALL;
  fill_pending := false;
  undefine fill_line;
end;

-- FLUSH

rule "flush start"
  flush.phase = F_IDLE & flushes < FLUSH_LIMIT
==>
begin
  flushes := flushes + 1;
  for t: TileId do
    for v: Value do
      allowed[t][v] := v = truth[t];
    end;
  end;
  flush.phase := F_LOCK;
end;

rule "flush lock row"
  flush.phase = F_LOCK
  & (!FLUSH_TAKES_MSHR | mshr.phase = M_IDLE)
==>
begin
  if FLUSH_TAKES_MSHR then
    mshr.phase := M_FLUSH;
  end;
  locked := true;
  for b: BankId do
    flush.done[b] := false;
  end;
  flush.phase := F_READ;
end;

ruleset b: BankId do
  rule "flush read"
    flush.phase = F_READ & !flush.done[b]
  ==>
  begin
    flush.row[b] := row[b];
    flush.done[b] := true;
    if forall i: BankId do flush.done[i] endforall then
      flush.phase := F_WRITEBACK;
    end;
  end;

  -- The tag word is rewritten from the value read, because the tag SRAM has no write mask.
  rule "flush clear dirty"
    flush.phase = F_CLEAR & !flush.done[b]
  ==>
  begin
    row[b] := flush.row[b];
    row[b].dirty := false;
    flush.done[b] := true;
    if forall i: BankId do flush.done[i] endforall then
      flush.phase := F_UNLOCK;
    end;
  end;
endruleset;

rule "flush writeback"
  flush.phase = F_WRITEBACK
  & writebacks < WRITEBACKS
==>
var dirty: boolean;
var line: LineId;
var data: LineData;
begin
  dirty := false;
  for b: BankId do
    if flush.row[b].valid then
      if flush.row[b].dirty then
        dirty := true;
      end;
      line := flush.row[b].tag;
      data[b] := flush.row[b].data;
    end;
  end;
  if dirty then
    AppendWriteback(line, data);
  end;
  for b: BankId do
    flush.done[b] := false;
  end;
  flush.phase := F_CLEAR;
end;

rule "flush unlock row"
  flush.phase = F_UNLOCK
==>
begin
  locked := false;
  if FLUSH_TAKES_MSHR then
    ReleaseParked();
    FreeMshr();
  end;
  undefine flush.row;
  undefine flush.done;
  flush.phase := F_DRAIN;
end;

rule "flush done"
  flush.phase = F_DRAIN & writebacks = 0
==>
begin
  for t: TileId do
    if !allowed[t][store[t]] then
      error "flush done but the store misses an entry written before the flush";
    end;
  end;
  undefine allowed;
  flush.phase := F_IDLE;
end;

-- END OF RUN

-- The budgets above end every run, so a drained state loops here instead of counting as a deadlock.
rule "run complete"
  writes = WRITE_LIMIT & reads = READ_LIMIT & flushes = FLUSH_LIMIT
  & flush.phase = F_IDLE & mshr.phase = M_IDLE & writebacks = 0 & !fill_pending
  & forall p: PortId do rob[p].count = 0 endforall
  & forall b: BankId do queue[b].count = 0 endforall
==>
begin
end;

-- PROPERTIES

invariant "one line per open row"
  !locked ->
    forall b: BankId do forall c: BankId do
      (row[b].valid = row[c].valid)
      & ((row[b].valid & row[c].valid) -> row[b].tag = row[c].tag)
    endforall endforall;

invariant "reorder buffer and lane agree"
  forall p: PortId do rob[p].count = expected[p].count endforall;

liveness "every request answered and memory drained"
  forall p: PortId do rob[p].count = 0 endforall
  & flush.phase = F_IDLE & mshr.phase = M_IDLE & writebacks = 0;
