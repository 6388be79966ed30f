const
  PORTS: 2;
  ENTRIES: 2;                   -- micro-TLB entries a port
  WAYS: 2;                      -- ways of the one set that both pages index
  WALKERS: 2;
  QUEUE_ENTRIES: 2;
  REQUESTS: 3;
  PORT0_REQUESTS: 2;            -- the rest from port 1
  MISS_BUFFER_ENTRIES: 5;

  -- SOFTWARE STEPS
  REMAP: true;
  INVALIDATE: true;

  -- RULE VERSIONS
  FILL_CLEARS_OVERLAPS: true;
  MASK_HIT_AT_FILL: true;
  DROP_HELD_FILL: true;

type
  Port: 0..PORTS-1;
  Index: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Walker: 0..WALKERS-1;
  Id: 0..REQUESTS-1;
  Place: 0..QUEUE_ENTRIES-1;
  Depth: 0..MISS_BUFFER_ENTRIES-1;
  Page: 0..1;                   -- two 4 KB pages in one 2 MB region
  Version: 0..1;                -- 0 two 4 KB leaves, 1 one 2 MB leaf
  Queued: 0..2;
  Estimate: 0..15;
  Input: 0..4;                  -- none, read A, write A, read B, write B
  Action: enum {NoAction, Remap, Invalidate};

  Translation: record
    valid: boolean;
    large: boolean;
    page: Page;                 -- undefined for a 2 MB micro-TLB entry
    version: Version;
    dirty: boolean;
    fresh: boolean;             -- read from the page table after T
  end;

  -- Lookup is the miss-queue state of a replay between its fetch and its result.
  Status: enum {Unsent, InPort, InPath, Replay, Lookup, Pending, Starting,
                Waiting, Ready, Draining, Done};

  Request: record
    status: Status;
    page: Page;
    write: boolean;
    afterT: boolean;
    place: Place;               -- miss-queue entry
    walker: Walker;
    translated: boolean;        -- outcome once ready
    late: boolean;              -- missed by its walker's swap
  end;

  Slot: record
    valid: boolean;
    id: Id;
  end;

  Select: record
    valid: boolean;
    id: Id;
    hit: boolean;
    index: Index;
    expected: Translation;
  end;

  Checked: record
    valid: boolean;
    id: Id;
    hit: boolean;
  end;

  Fill: record
    valid: boolean;
    translation: Translation;
  end;

  PortState: record
    ready: boolean;             -- registered request ready
    input: Slot;                -- edge 0
    select: Select;             -- edge 1
    result: Checked;            -- edge 2
    buffer: array[Depth] of Slot;
    entry: array[Index] of Translation;
    lru: Index;
    fill: Fill;
  end;

  Operation: enum {NoOperation, Probe, FillRead, FillWrite};

  Stage: record
    operation: Operation;
    id: Id;
    deferred: boolean;
    epoch: boolean;
    way: Way;
    translation: Translation;
  end;

  Result: record
    valid: boolean;
    id: Id;
    deferred: boolean;
    epoch: boolean;
    translation: Translation;
  end;

  SharedFill: record
    valid: boolean;
    port: Port;
    epoch: boolean;
    translation: Translation;
  end;

  Phase: enum {Idle, Walking, Swapped, Finished};

  WalkerState: record
    phase: Phase;
    page: Page;
    epoch: boolean;
    result: Translation;
    retry: boolean;
    needWrite: boolean;         -- undefined in the cycle after the start
    release: boolean;
    fillPending: boolean;
  end;

  SweepState: enum {NoSweep, Started, Held, Active, Swept};

  Machine: record
    request: array[Id] of Request;
    port: array[Port] of PortState;
    arbiterNext: Port;
    address: Stage;
    sweepWrite: boolean;
    read: Stage;
    result: Result;
    way: array[Way] of Translation;
    victim: Way;
    fillActive: boolean;
    fillWalker: Walker;
    fillNext: Walker;
    responses: array[Port] of Queued;    -- miss-path response buffer
    fetchLast: Place;
    replay: Slot;
    start: Slot;
    fetch: Slot;
    drain: Slot;
    drainWants: array[Port] of boolean;
    fill: SharedFill;
    walker: array[Walker] of WalkerState;
    version: Version;
    dirty4k: array[Page] of boolean;
    dirty2m: boolean;
    epoch: boolean;
    invalidated: boolean;
    sweeping: boolean;
    sweep: SweepState;
  end;

var
  m: Machine;

-- HELPERS

function PortOf(id: Id): Port;
begin
  if id < PORT0_REQUESTS then return 0; else return 1; end;
end;

procedure Empty(var t: Translation);
begin
  t.valid := false;
  undefine t.large;
  undefine t.page;
  undefine t.version;
  undefine t.dirty;
  undefine t.fresh;
end;

procedure ClearSlot(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.id;
end;

procedure ClearSelect(var select: Select);
begin
  select.valid := false;
  undefine select.id;
  undefine select.hit;
  undefine select.index;
  Empty(select.expected);
end;

procedure ClearChecked(var checked: Checked);
begin
  checked.valid := false;
  undefine checked.id;
  undefine checked.hit;
end;

procedure ClearFill(var fill: Fill);
begin
  fill.valid := false;
  Empty(fill.translation);
end;

procedure ClearStage(var stage: Stage);
begin
  stage.operation := NoOperation;
  undefine stage.id;
  undefine stage.deferred;
  undefine stage.epoch;
  undefine stage.way;
  Empty(stage.translation);
end;

procedure ClearResult(var result: Result);
begin
  result.valid := false;
  undefine result.id;
  undefine result.deferred;
  undefine result.epoch;
  Empty(result.translation);
end;

procedure ClearSharedFill(var fill: SharedFill);
begin
  fill.valid := false;
  undefine fill.port;
  undefine fill.epoch;
  Empty(fill.translation);
end;

procedure ClearWalker(var walker: WalkerState);
begin
  walker.phase := Idle;
  undefine walker.page;
  undefine walker.epoch;
  Empty(walker.result);
  undefine walker.retry;
  undefine walker.needWrite;
  undefine walker.release;
  undefine walker.fillPending;
end;

procedure Leave(var request: Request);
begin
  undefine request.place;
  undefine request.walker;
  undefine request.translated;
  request.late := false;
end;

function Covers(t: Translation; page: Page): boolean;
begin
  return t.valid & (t.large | t.page = page);
end;

function Overlap(a: Translation; b: Translation): boolean;
begin
  return a.valid & b.valid & (a.large | b.large | a.page = b.page);
end;

-- An entry holds the translation of a fill when it maps the fill's address with
-- the same page size and D bit, whatever its frame. A 2 MB entry holds every
-- 4 KB piece of it. The model has no W or U bits.
function SameTranslation(entry: Translation; t: Translation): boolean;
begin
  return Overlap(entry, t) & entry.large = t.large & entry.dirty = t.dirty;
end;

function Passes(t: Translation; write: boolean): boolean;
begin
  return !write | t.dirty;
end;

function TableRead(page: Page): Translation;
var t: Translation;
begin
  t.valid := true;
  t.page := page;
  t.version := m.version;
  t.large := m.version = 1;
  if m.version = 1 then
    t.dirty := m.dirty2m;
  else
    t.dirty := m.dirty4k[page];
  end;
  t.fresh := m.invalidated;
  return t;
end;

-- Micro-TLB entries hold a 2 MB page whole.
function ForMicroTlb(t: Translation): Translation;
var entry: Translation;
begin
  entry := t;
  if t.large then
    undefine entry.page;
  end;
  return entry;
end;

procedure Answered(var n: Machine; id: Id; translated: boolean; t: Translation);
begin
  assert m.request[id].status != Done & n.request[id].status != Done "request answered twice";
  if translated then
    assert !m.request[id].afterT | t.fresh "request after T translated from a read before T";
    assert Passes(t, m.request[id].write) "write translated from an entry with D clear";
    if m.request[id].write & t.version = m.version then
      if t.large then
        assert m.dirty2m "write translated with D clear in memory";
      else
        assert m.dirty4k[m.request[id].page] "write translated with D clear in memory";
      end;
    end;
  end;
  n.request[id].status := Done;
  undefine n.request[id].page;
  undefine n.request[id].write;
  undefine n.request[id].afterT;
  Leave(n.request[id]);
end;

function Holds(status: Status): boolean;
begin
  return status = Replay | status = Lookup | status = Pending | status = Starting
       | status = Waiting | status = Ready | status = Draining;
end;

function InWalk(w: Walker): boolean;
begin
  return m.walker[w].phase = Walking | m.walker[w].phase = Swapped;
end;

function Free(w: Walker): boolean;
begin
  return m.walker[w].phase = Idle
       | (m.walker[w].phase = Finished & m.walker[w].release & !m.walker[w].fillPending);
end;

-- Answers on their way to one port's response buffer
function Used(p: Port): Estimate;
var used: Estimate;
begin
  used := 0;
  used := m.responses[p];
  if m.address.operation = Probe then
    if PortOf(m.address.id) = p then used := used + 1; end;
  end;
  if m.read.operation = Probe then
    if PortOf(m.read.id) = p then used := used + 1; end;
  end;
  if m.result.valid then
    if PortOf(m.result.id) = p then used := used + 1; end;
  end;
  if m.drain.valid then
    if PortOf(m.drain.id) = p then used := used + 1; end;
  end;
  return used;
end;

-- Free miss-queue entries
function FreePlaces(): Estimate;
var count: Estimate;
begin
  count := 0;
  for k: Place do
    if !(exists r: Id do Holds(m.request[r].status) & m.request[r].place = k end) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Lookups between the arbiter and the miss queue
function LookupsAhead(): Estimate;
var count: Estimate;
begin
  count := 0;
  if m.address.operation = Probe then count := count + 1; end;
  if m.read.operation = Probe then count := count + 1; end;
  if m.result.valid then count := count + 1; end;
  return count;
end;

function ReadInStage(p: Port): boolean;
begin
  if m.read.operation = Probe then
    return PortOf(m.read.id) = p;
  end;
  return false;
end;

-- Without the hit mask the victim leaves out the registered hit vector.
function Victim(p: Port; t: Translation): Index;
var
  choice: Index;
  found: boolean;
begin
  found := false;
  for i: Index do
    if !found & (!MASK_HIT_AT_FILL -> !(m.port[p].select.valid & m.port[p].select.hit & m.port[p].select.index = i)) then
      if !FILL_CLEARS_OVERLAPS & m.port[p].entry[i].valid & m.port[p].entry[i].large = t.large
         & (t.large | m.port[p].entry[i].page = t.page) then
        choice := i;
        found := true;
      end;
    end;
  end;
  for i: Index do
    if !found & (!MASK_HIT_AT_FILL -> !(m.port[p].select.valid & m.port[p].select.hit & m.port[p].select.index = i)) then
      if !m.port[p].entry[i].valid | (FILL_CLEARS_OVERLAPS & Overlap(m.port[p].entry[i], t)) then
        choice := i;
        found := true;
      end;
    end;
  end;
  if !found then
    choice := m.port[p].lru;
    if !MASK_HIT_AT_FILL & m.port[p].select.valid & m.port[p].select.hit & m.port[p].select.index = choice then
      choice := ENTRIES - 1 - choice;
    end;
  end;
  return choice;
end;

procedure Push(var held: Queued);
begin
  held := held + 1;
end;

-- CLOCK

ruleset request0: Input; request2: Input; respond0: boolean; respond1: boolean; action: Action do
  rule "cycle"
    (request0 = 0 | (m.request[PORT0_REQUESTS - 1].status = Unsent & m.port[0].ready))
    & (request2 = 0 | (PORT0_REQUESTS < REQUESTS & m.request[2].status = Unsent & m.port[1].ready
                       & (request2 = 1 | request2 = 3)))
    & (respond0 -> (m.walker[0].phase = Walking & !isundefined(m.walker[0].needWrite)))
    & (respond1 -> (m.walker[1].phase = Walking & !isundefined(m.walker[1].needWrite)))
    & (action = Remap -> (REMAP & m.version = 0))
    & (action = Invalidate -> (INVALIDATE & !m.invalidated))
    & (exists id: Id do m.request[id].status != Done end)
  ==>
  var
    n: Machine;
    respond: array[Walker] of boolean;
    input: array[Port] of Input;
    flush: boolean;
    free: array[Walker] of boolean;
    freeAny: boolean;
    freeWalker: Walker;
    slotStart: boolean;
    slotJoin: boolean;
    joinWalker: Walker;
    startWalk: boolean;
    fillWriteNow: boolean;
    fillIssue: boolean;
    fillChoice: Walker;
    grantReplay: boolean;
    grantPort: boolean;
    winner: Port;
    admit: array[Port] of boolean;
    sweepRoom: boolean;
    drainCredit: array[Port] of boolean;
    used: Estimate;
    fetchSelect: boolean;
    drainTake: boolean;
    drainChoice: Id;
    drainFound: boolean;
    drainTranslated: boolean;
    placeFree: boolean;
    freePlace: Place;
    writeValid: array[Port] of boolean;
    writeIndex: array[Port] of Index;
    held: array[Port] of boolean;
    touchIndex: array[Port] of Index;
    miss: array[Port] of boolean;
    checkMiss: array[Port] of boolean;
    pushed: array[Port] of boolean;
    granted: array[Port] of boolean;
    missEstimate: Estimate;
    fetchFound: boolean;
    fetchAfter: boolean;
    pick: Id;
    id: Id;
    page: Page;
    t: Translation;
    joined: boolean;
    p: Port;
    newId: Id;
    occupied: Estimate;
    none: Translation;
  begin
    Empty(none);
    n := m;
    respond[0] := respond0;
    respond[1] := respond1;
    input[0] := request0;
    input[1] := request2;
    flush := action = Invalidate;
    for q: Port do
      writeValid[q] := false;
      undefine writeIndex[q];
      miss[q] := false;
      checkMiss[q] := false;
      pushed[q] := false;
      granted[q] := false;
    end;

    -- FREE WALKERS AND ENTRIES
    freeAny := false;
    for w: Walker do
      free[w] := Free(w);
      if free[w] & !freeAny then
        freeAny := true;
        freeWalker := w;
      end;
    end;
    placeFree := false;
    for k: Place do
      if !placeFree & !(exists r: Id do Holds(m.request[r].status) & m.request[r].place = k end) then
        placeFree := true;
        freePlace := k;
      end;
    end;

    -- WALKER STEPS
    -- A walk is one read, at a cycle chosen by the inputs, and a compare-and-swap
    -- answered in the next cycle. A walk of an older epoch stops at either.
    for w: Walker do
      if respond[w] | m.walker[w].phase = Swapped then
        if m.walker[w].epoch != m.epoch then
          cover "old walk stops and answers retry" true;  -- after T
          n.walker[w].phase := Finished;
          n.walker[w].retry := true;
          n.walker[w].fillPending := false;
          n.walker[w].release := false;
          Empty(n.walker[w].result);
          undefine n.walker[w].needWrite;
        elsif m.walker[w].phase = Walking then
          page := m.walker[w].page;
          if m.walker[w].needWrite then
            if m.version = 1 then n.dirty2m := true; else n.dirty4k[page] := true; end;
          end;
          for r: Id do
            if m.request[r].status = Waiting & m.request[r].walker = w & m.request[r].write & !m.walker[w].needWrite then
              n.request[r].late := true;
            end;
          end;
          n.walker[w].phase := Swapped;
          n.walker[w].result := TableRead(page);
          if m.version = 1 then
            n.walker[w].result.dirty := n.dirty2m;
          else
            n.walker[w].result.dirty := n.dirty4k[page];
          end;
        else
          n.walker[w].phase := Finished;
          n.walker[w].retry := false;
          n.walker[w].fillPending := true;
          n.walker[w].release := false;
          undefine n.walker[w].needWrite;
        end;
      end;
    end;

    -- WALKERS FINISHED
    for w: Walker do
      if m.walker[w].phase = Finished then
        for r: Id do
          if m.request[r].status = Waiting & m.request[r].walker = w then
            if m.walker[w].retry then
              n.request[r].status := Ready;
              n.request[r].translated := false;
            elsif m.request[r].write & !m.walker[w].result.dirty then
              assert m.request[r].late "write waiter missed by the swap";
              cover "late write waiter replays" true;
              n.request[r].status := Replay;
              undefine n.request[r].walker;
              n.request[r].late := false;
            else
              n.request[r].status := Ready;
              n.request[r].translated := true;
            end;
          end;
        end;
        n.walker[w].release := !(exists r: Id do
          (m.request[r].status = Waiting
           | ((m.request[r].status = Ready | m.request[r].status = Draining) & m.request[r].translated))
          & m.request[r].walker = w end);
        if free[w] then
          ClearWalker(n.walker[w]);
        end;
      end;
    end;
    for w: Walker do
      if InWalk(w) & (n.walker[w].phase = Walking | n.walker[w].phase = Swapped) then
        n.walker[w].needWrite := exists r: Id do m.request[r].status = Waiting & m.request[r].walker = w & m.request[r].write end;
      end;
    end;

    -- SECOND-LEVEL FILL SELECTION
    fillWriteNow := m.read.operation = FillRead;
    fillIssue := false;
    if !m.fillActive & !m.sweeping & m.sweep = NoSweep then
      for k: Walker do
        p := (m.fillNext + k) % WALKERS;
        if !fillIssue & m.walker[p].phase = Finished & m.walker[p].fillPending then
          fillIssue := true;
          fillChoice := p;
        end;
      end;
    end;

    -- SRAM
    -- The address register is loaded at one edge and the SRAM acts at the next.
    ClearStage(n.read);
    switch m.address.operation
    case Probe:
      n.read := m.address;
      if !m.address.deferred then
        for v: Way do
          if m.way[v].valid & m.way[v].page = m.request[m.address.id].page then
            n.read.translation := m.way[v];
          end;
        end;
      end;
    case FillRead:
      n.read := m.address;
      t := m.walker[m.fillWalker].result;
      joined := false;
      for v: Way do
        if !joined & m.way[v].valid & m.way[v].page = t.page then
          cover "fill replaces the way holding its page" true;
          n.read.way := v;
          joined := true;
        end;
      end;
      for v: Way do
        if !joined & !m.way[v].valid then
          n.read.way := v;
          joined := true;
        end;
      end;
      if !joined then
        n.read.way := m.victim;
      end;
    case FillWrite:
      n.way[m.address.way] := m.address.translation;
    end;
    if m.sweepWrite then
      for v: Way do
        Empty(n.way[v]);
      end;
    end;

    -- WAY COMPARE
    ClearResult(n.result);
    if m.read.operation = Probe then
      n.result.valid := true;
      n.result.id := m.read.id;
      n.result.deferred := m.read.deferred;
      n.result.epoch := m.read.epoch;
      n.result.translation := m.read.translation;
    end;

    -- SWEEP
    n.sweepWrite := false;
    switch m.sweep
    case Started:
      n.sweep := Held;
    case Held:
      -- The sweep waits until no lookup or fill still reads the SRAM.
      if !((m.address.operation = Probe & !m.address.deferred) | m.address.operation = FillRead
           | (m.read.operation = Probe & !m.read.deferred) | m.read.operation = FillRead | m.fillActive) then
        n.sweep := Active;
      end;
    case Active:
      n.sweepWrite := true;
      n.sweep := Swept;
    case Swept:
      n.sweeping := false;
      n.sweep := NoSweep;
    end;

    -- START SLOT
    slotJoin := false;
    slotStart := false;
    if m.start.valid & !m.sweeping then
      for w: Walker do
        if !slotJoin & InWalk(w) & m.walker[w].epoch = m.epoch & m.walker[w].page = m.request[m.start.id].page then
          slotJoin := true;
          joinWalker := w;
        end;
      end;
      slotStart := !slotJoin & freeAny;
    end;

    -- RESPONSE BUFFERS
    -- With at most three requests a port and every translation ready high, the
    -- port's own response buffer takes every answer at once, so this buffer
    -- empties each cycle.
    for q: Port do
      if m.responses[q] > 0 then
        n.responses[q] := m.responses[q] - 1;
      end;
    end;

    -- LOOKUP RESULT
    startWalk := false;
    ClearSharedFill(n.fill);
    drainTranslated := m.drain.valid & m.request[m.drain.id].translated;
    if m.result.valid then
      id := m.result.id;
      t := m.result.translation;
      p := PortOf(id);
      if t.valid & Passes(t, m.request[id].write) then
        cover "lookup from before T answers after T" m.result.epoch != m.epoch;  -- after T
        Answered(n, id, true, t);
        Push(n.responses[p]);
        pushed[p] := true;
        if !drainTranslated then
          n.fill.valid := true;
          n.fill.port := p;
          n.fill.epoch := m.result.epoch;
          n.fill.translation := ForMicroTlb(t);
        end;
      elsif m.request[id].status = Lookup | placeFree then
        if m.request[id].status = InPath then
          n.request[id].place := freePlace;
        end;
        if m.result.deferred | m.sweeping then
          cover "lookup deferred by the sweep" m.result.deferred;  -- after T
          n.request[id].status := Replay;
        else
          joined := false;
          for w: Walker do
            if !joined & InWalk(w) & m.walker[w].epoch = m.epoch & m.walker[w].page = m.request[id].page then
              joined := true;
              n.request[id].status := Waiting;
              n.request[id].walker := w;
              n.request[id].late := n.walker[w].phase != Walking;
            end;
          end;
          if !joined & slotStart & m.request[m.start.id].page = m.request[id].page then
            joined := true;
            n.request[id].status := Waiting;
            n.request[id].walker := freeWalker;
          end;
          if !joined & freeAny & !m.start.valid then
            joined := true;
            startWalk := true;
            n.request[id].status := Waiting;
            n.request[id].walker := freeWalker;
          end;
          if !joined then
            n.request[id].status := Pending;
          end;
        end;
      else
        cover "miss queue full" true;
        assert !m.result.deferred "miss retried without a second-level lookup";
        Answered(n, id, false, t);
        Push(n.responses[p]);
        pushed[p] := true;
      end;
    end;

    -- WALK STARTS
    if slotJoin then
      n.request[m.start.id].status := Waiting;
      n.request[m.start.id].walker := joinWalker;
      n.request[m.start.id].late := n.walker[joinWalker].phase != Walking;
    end;
    if slotStart then
      n.request[m.start.id].status := Waiting;
      n.request[m.start.id].walker := freeWalker;
    end;
    if slotStart | startWalk then
      ClearWalker(n.walker[freeWalker]);
      n.walker[freeWalker].phase := Walking;
      if slotStart then
        n.walker[freeWalker].page := m.request[m.start.id].page;
      else
        n.walker[freeWalker].page := m.request[m.result.id].page;
      end;
      n.walker[freeWalker].epoch := m.epoch;
    end;

    -- DRAIN STAGE
    if m.drain.valid then
      id := m.drain.id;
      p := PortOf(id);
      assert !pushed[p] "two answers for one response buffer";
      if m.request[id].translated then
        t := m.walker[m.request[id].walker].result;
        Answered(n, id, true, t);
        Push(n.responses[p]);
        n.fill.valid := true;
        n.fill.port := p;
        n.fill.epoch := m.walker[m.request[id].walker].epoch;
        n.fill.translation := ForMicroTlb(t);
      else
        Answered(n, id, false, none);
        Push(n.responses[p]);
      end;
      pushed[p] := true;
    end;

    -- CREDITS
    for q: Port do
      used := Used(q);
      admit[q] := used = 0 | (used = 1 & !m.drainWants[q]);
      drainCredit[q] := (used = 0 | (used = 1 & m.drainWants[q])) & !ReadInStage(q);
    end;

    -- SWEEP ADMISSION
    -- A port miss admitted during a sweep reads nothing and must find an entry at
    -- its result. Every lookup already past the arbiter may take one first.
    sweepRoom := !m.sweeping | FreePlaces() > LookupsAhead();

    -- FETCH AND DRAIN SELECTION
    -- Entries above the last one fetched come first.
    fetchFound := false;
    fetchAfter := false;
    for k: Place do
      for r: Id do
        if (m.request[r].status = Replay & !m.replay.valid | m.request[r].status = Pending & !m.start.valid)
           & m.request[r].place = k then
          if !fetchFound | (!fetchAfter & !isundefined(m.fetchLast) & k > m.fetchLast) then
            fetchAfter := !isundefined(m.fetchLast) & k > m.fetchLast;
            fetchFound := true;
            pick := r;
          end;
        end;
      end;
    end;
    fetchSelect := fetchFound & !m.fetch.valid & !m.sweeping;
    drainFound := false;
    for k: Place do
      for r: Id do
        if !drainFound & m.request[r].status = Ready & m.request[r].place = k & drainCredit[PortOf(r)] then
          drainFound := true;
          drainChoice := r;
        end;
      end;
    end;
    drainTake := drainFound & !fetchSelect;

    ClearSlot(n.drain);
    if drainTake then
      n.request[drainChoice].status := Draining;
      n.drain.valid := true;
      n.drain.id := drainChoice;
    end;
    for q: Port do
      n.drainWants[q] := exists r: Id do m.request[r].status = Ready & PortOf(r) = q end;
    end;

    ClearSlot(n.fetch);
    if m.fetch.valid then
      if m.request[m.fetch.id].status = Lookup then
        n.replay := m.fetch;
      elsif m.request[m.fetch.id].status = Starting & !m.sweeping then
        n.start := m.fetch;
      end;
    end;
    if fetchSelect then
      n.fetch.valid := true;
      n.fetch.id := pick;
      n.fetchLast := m.request[pick].place;
      if m.request[pick].status = Replay then
        n.request[pick].status := Lookup;
      else
        n.request[pick].status := Starting;
      end;
    end;
    if slotJoin | slotStart | m.sweeping then
      ClearSlot(n.start);
    end;
    if m.sweeping then
      for r: Id do
        if m.request[r].status = Pending | m.request[r].status = Starting then
          n.request[r].status := Replay;
        end;
      end;
    end;

    -- ARBITRATION
    -- The replay slot holds an older request and goes first.
    grantReplay := false;
    grantPort := false;
    if !fillWriteNow & !fillIssue then
      if m.replay.valid & admit[PortOf(m.replay.id)] then
        grantReplay := true;
      else
        for k: Port do
          p := (m.arbiterNext + k) % PORTS;
          cover "port miss held back during a sweep" !grantPort & m.port[p].buffer[0].valid & admit[p] & !sweepRoom;  -- after T
          if !grantPort & m.port[p].buffer[0].valid & admit[p] & sweepRoom then
            grantPort := true;
            winner := p;
          end;
        end;
      end;
    end;

    -- ADDRESS REGISTER
    ClearStage(n.address);
    if fillWriteNow then
      n.victim := WAYS - 1 - m.victim;
      n.fillActive := false;
      n.walker[m.fillWalker].fillPending := false;
      if m.walker[m.fillWalker].epoch = m.epoch & !m.sweeping then
        n.address.operation := FillWrite;
        n.address.way := m.read.way;
        n.address.translation := m.walker[m.fillWalker].result;
      else
        cover "second-level fill dropped for its epoch" true;  -- after T
      end;
    elsif fillIssue then
      n.address.operation := FillRead;
      n.fillActive := true;
      n.fillWalker := fillChoice;
      n.fillNext := (fillChoice + 1) % WALKERS;
    elsif grantReplay | grantPort then
      if grantReplay then
        id := m.replay.id;
        ClearSlot(n.replay);
      else
        id := m.port[winner].buffer[0].id;
        granted[winner] := true;
        n.arbiterNext := (winner + 1) % PORTS;
        n.request[id].status := InPath;
      end;
      n.address.operation := Probe;
      n.address.id := id;
      n.address.deferred := m.sweeping;
      n.address.epoch := m.epoch;
    end;
    if !n.fillActive then
      undefine n.fillWalker;
    end;

    -- MICRO-TLB FILL
    for q: Port do
      held[q] := false;
      if m.port[q].fill.valid then
        held[q] := DROP_HELD_FILL & exists i: Index do SameTranslation(m.port[q].entry[i], m.port[q].fill.translation) end;
        touchIndex[q] := Victim(q, m.port[q].fill.translation);
      end;

      -- The victim is masked out of the compare even when a clear stops the write.
      if m.port[q].fill.valid & !held[q] then
        writeValid[q] := true;
        writeIndex[q] := touchIndex[q];
      end;
      if m.port[q].fill.valid & !flush then
        t := m.port[q].fill.translation;
        cover "2 MB fill over a 4 KB entry" t.large & exists i: Index do Overlap(m.port[q].entry[i], t) & !m.port[q].entry[i].large end;  -- 2 MB
        cover "4 KB fill under a 2 MB entry" !t.large & exists i: Index do Overlap(m.port[q].entry[i], t) & m.port[q].entry[i].large end;  -- 2 MB
        cover "fill of a held translation dropped" held[q];
        cover "fill of a held 2 MB page dropped" held[q] & t.large;  -- 2 MB
      end;
      if writeValid[q] & !flush then
        t := m.port[q].fill.translation;
        if FILL_CLEARS_OVERLAPS then
          for i: Index do
            if Overlap(m.port[q].entry[i], t) then
              Empty(n.port[q].entry[i]);
            end;
          end;
        end;
        n.port[q].entry[writeIndex[q]] := t;
      end;
      -- A dropped fill touches its victim too, and a fill's touch wins over a hit's.
      if m.port[q].fill.valid & !flush then
        n.port[q].lru := ENTRIES - 1 - touchIndex[q];
      end;
      if flush then
        for i: Index do
          Empty(n.port[q].entry[i]);
        end;
      end;
      ClearFill(n.port[q].fill);
      if m.fill.valid & m.fill.port = q & !flush then
        if m.fill.epoch = m.epoch then
          n.port[q].fill.valid := true;
          n.port[q].fill.translation := m.fill.translation;
        else
          cover "micro-TLB fill dropped for its epoch" true;  -- after T
        end;
      end;
    end;

    -- HIT READ AND CHECK
    for q: Port do
      ClearChecked(n.port[q].result);
      if m.port[q].select.valid then
        id := m.port[q].select.id;
        if m.port[q].select.hit then
          -- A cleared entry keeps its contents until it is written again.
          t := m.port[q].entry[m.port[q].select.index];
          if t.valid then
            assert t = m.port[q].select.expected "selected micro-TLB entry overwritten before it was read";
          else
            t := m.port[q].select.expected;
          end;
          if !(m.port[q].fill.valid & !flush) then
            n.port[q].lru := ENTRIES - 1 - m.port[q].select.index;
          end;
        end;
        n.port[q].result.valid := true;
        n.port[q].result.id := id;
        if m.port[q].select.hit & Passes(t, m.request[id].write) then
          Answered(n, id, true, t);
          n.port[q].result.hit := true;
        else
          checkMiss[q] := true;
          n.port[q].result.hit := false;
        end;
      end;
    end;

    -- COMPARE
    for q: Port do
      ClearSelect(n.port[q].select);
      if m.port[q].input.valid then
        id := m.port[q].input.id;
        n.port[q].select.valid := true;
        n.port[q].select.id := id;
        n.port[q].select.hit := false;
        for i: Index do
          if Covers(m.port[q].entry[i], m.request[id].page) then
            n.port[q].select.hit := true;
            n.port[q].select.index := i;
            n.port[q].select.expected := m.port[q].entry[i];
          end;
        end;
        -- A hit on the entry written at this edge becomes a miss.
        if MASK_HIT_AT_FILL & n.port[q].select.hit & writeValid[q] then
          if writeIndex[q] = n.port[q].select.index then
            cover "hit on the entry being written turns into a miss" true;
            n.port[q].select.hit := false;
            undefine n.port[q].select.index;
            Empty(n.port[q].select.expected);
          end;
        end;
        if !n.port[q].select.hit then
          undefine n.port[q].select.index;
        end;

        -- hit on a held translation at its fill
        if m.port[q].fill.valid
           & exists i: Index do Covers(m.port[q].entry[i], m.request[id].page)
                                & SameTranslation(m.port[q].entry[i], m.port[q].fill.translation) end then
          cover "compare during a fill of its held translation" true;  -- stream
          cover "compare during a fill of its held 2 MB page" m.port[q].fill.translation.large;  -- stream
          assert n.port[q].select.hit "hit lost to a fill of the translation it holds";
        end;
      end;
    end;

    -- MISS BUFFER
    for q: Port do
      if granted[q] then
        for d: Depth do
          if d < MISS_BUFFER_ENTRIES - 1 then
            n.port[q].buffer[d] := n.port[q].buffer[d + 1];
          end;
        end;
        ClearSlot(n.port[q].buffer[MISS_BUFFER_ENTRIES - 1]);
      end;
      miss[q] := m.port[q].result.valid & !m.port[q].result.hit;
      if miss[q] then
        joined := false;
        for d: Depth do
          if !joined & !n.port[q].buffer[d].valid then
            n.port[q].buffer[d].valid := true;
            n.port[q].buffer[d].id := m.port[q].result.id;
            joined := true;
          end;
        end;
        assert joined "miss buffer overflow";
        cover "miss waits behind another in the buffer" exists d: Depth do d > 0 & n.port[q].buffer[d].valid end;
      end;
    end;

    -- REQUEST READY
    for q: Port do
      -- Ready is registered, so the estimate counts a request accepted at the coming edge.
      occupied := 0;
      for d: Depth do
        if m.port[q].buffer[d].valid then occupied := occupied + 1; end;
      end;
      missEstimate := occupied + (miss[q] ? 1 : 0) + (checkMiss[q] ? 1 : 0)
                    + (m.port[q].input.valid ? 1 : 0) + (m.port[q].ready ? 1 : 0);
      n.port[q].ready := missEstimate < MISS_BUFFER_ENTRIES;
    end;

    -- REQUESTS ACCEPTED
    for q: Port do
      ClearSlot(n.port[q].input);
      if input[q] != 0 then
        if q = 1 then
          newId := 2;
        elsif m.request[0].status = Unsent then
          newId := 0;
        elsif m.request[1].status = Unsent then
          newId := 1;
        else
          newId := 2;
        end;
        n.port[q].input.valid := true;
        n.port[q].input.id := newId;
        n.request[newId].status := InPort;
        n.request[newId].page := (input[q] - 1) / 2;
        n.request[newId].write := (input[q] = 2 | input[q] = 4);
        n.request[newId].afterT := m.invalidated | flush;
      end;
    end;

    -- SOFTWARE
    if action = Remap then
      n.version := 1;
    end;
    if flush then
      n.epoch := !m.epoch;
      n.invalidated := true;
      n.sweeping := true;
      n.sweep := Started;
    end;

    m := n;
  end;
end;

rule "all answered"
  forall id: Id do m.request[id].status = Done end
==>
begin
end;

-- START STATES

ruleset warm: boolean do
  startstate
  begin
    for id: Id do
      m.request[id].status := Unsent;
      undefine m.request[id].page;
      undefine m.request[id].write;
      undefine m.request[id].afterT;
      Leave(m.request[id]);
    end;
    for q: Port do
      m.port[q].ready := true;
      ClearSlot(m.port[q].input);
      ClearSelect(m.port[q].select);
      ClearChecked(m.port[q].result);
      for d: Depth do
        ClearSlot(m.port[q].buffer[d]);
      end;
      for i: Index do
        Empty(m.port[q].entry[i]);
      end;
      m.port[q].lru := 0;
      ClearFill(m.port[q].fill);
      m.responses[q] := 0;
      m.drainWants[q] := false;
    end;
    m.arbiterNext := 0;
    ClearStage(m.address);
    m.sweepWrite := false;
    ClearStage(m.read);
    ClearResult(m.result);
    for v: Way do
      Empty(m.way[v]);
    end;
    m.victim := 0;
    m.fillActive := false;
    undefine m.fillWalker;
    m.fillNext := 0;
    ClearSlot(m.replay);
    ClearSlot(m.start);
    ClearSlot(m.fetch);
    ClearSlot(m.drain);
    undefine m.fetchLast;
    ClearSharedFill(m.fill);
    for w: Walker do
      ClearWalker(m.walker[w]);
    end;
    m.version := 0;
    m.dirty4k[0] := false;
    m.dirty4k[1] := false;
    m.dirty2m := false;
    m.epoch := false;
    m.invalidated := false;
    m.sweeping := false;
    m.sweep := NoSweep;

    -- both pages clean in port 0 and in the second-level TLB
    if warm then
      for i: Index do
        m.port[0].entry[i] := TableRead(i);
        m.way[i] := TableRead(i);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "one micro-TLB entry matches an address"
  forall q: Port do forall i: Index do forall j: Index do
    i != j -> !Overlap(m.port[q].entry[i], m.port[q].entry[j])
  end end end;

invariant "one way holds a page"
  forall v: Way do forall u: Way do
    v != u -> !(m.way[v].valid & m.way[u].valid & m.way[v].page = m.way[u].page)
  end end;

invariant "one walk a page and epoch"
  forall a: Walker do forall b: Walker do
    (a != b & (m.walker[a].phase = Walking | m.walker[a].phase = Swapped)
     & (m.walker[b].phase = Walking | m.walker[b].phase = Swapped))
    -> !(m.walker[a].page = m.walker[b].page & m.walker[a].epoch = m.walker[b].epoch)
  end end;

invariant "micro-TLBs hold nothing read before T"
  m.invalidated -> forall q: Port do forall i: Index do
    m.port[q].entry[i].valid -> m.port[q].entry[i].fresh
  end end;

invariant "second-level TLB holds nothing read before T once swept"
  (m.invalidated & !m.sweeping) -> forall v: Way do
    m.way[v].valid -> m.way[v].fresh
  end;

invariant "miss queue holds at most its entries"
  forall a: Id do forall b: Id do
    (a != b & Holds(m.request[a].status) & Holds(m.request[b].status)) -> m.request[a].place != m.request[b].place
  end end;

liveness "every request is answered"
  forall id: Id do m.request[id].status = Unsent | m.request[id].status = Done end;
