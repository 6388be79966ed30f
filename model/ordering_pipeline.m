const
  PORTS: 2;
  ENTRIES: 2;                   -- micro-TLB entries a port
  WAYS: 2;                      -- ways of the one set that both pages index
  WALKERS: 2;
  QUEUE_ENTRIES: 2;
  REQUESTS: 3;                  -- requests 0 and 1 from port 0, request 2 from port 1

  -- RULE VERSIONS
  FILL_CLEARS_OVERLAPS: true;
  MASK_HIT_AT_FILL: true;

type
  Port: 0..PORTS-1;
  Index: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Walker: 0..WALKERS-1;
  Id: 0..REQUESTS-1;
  Page: 0..1;                   -- two 4 KB pages in one 2 MB region
  Version: 0..1;                -- 0 two 4 KB leaves, 1 one 2 MB leaf
  Depth: 0..1;
  Used: 0..REQUESTS;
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

  Status: enum {Unsent, InPort, InPath, Queued, Walking, Done};

  Request: record
    status: Status;
    page: Page;
    write: boolean;
    afterT: boolean;
    walker: Walker;
    late: boolean;              -- joined after its walker read the page table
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

  Fill: record
    valid: boolean;
    translation: Translation;
    epoch: boolean;
  end;

  PortState: record
    input: Slot;
    select: Select;
    buffer: array[Depth] of Slot;
    entry: array[Index] of Translation;
    lru: Index;
    fill: Fill;
  end;

  Operation: enum {NoOperation, Lookup, FillWay, SweepSet};

  Address: record
    operation: Operation;
    id: Id;
    epoch: boolean;
    translation: Translation;
  end;

  Result: record
    valid: boolean;
    id: Id;
    epoch: boolean;
    translation: Translation;
  end;

  WalkerState: record
    busy: boolean;
    page: Page;
    epoch: boolean;
    read: boolean;
    result: Translation;
  end;

  Machine: record
    request: array[Id] of Request;
    port: array[Port] of PortState;
    arbiterNext: Port;
    address: Address;
    result: Result;
    way: array[Way] of Translation;
    wayLru: Way;
    walker: array[Walker] of WalkerState;
    version: Version;
    dirty4k: array[Page] of boolean;
    dirty2m: boolean;
    epoch: boolean;
    invalidated: boolean;
    sweeping: boolean;
  end;

var
  m: Machine;

-- HELPERS

function PortOf(id: Id): Port;
begin
  if id = 2 then return 1; else return 0; end;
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

procedure ClearFill(var fill: Fill);
begin
  fill.valid := false;
  Empty(fill.translation);
  undefine fill.epoch;
end;

procedure ClearAddress(var address: Address);
begin
  address.operation := NoOperation;
  undefine address.id;
  undefine address.epoch;
  Empty(address.translation);
end;

procedure ClearResult(var result: Result);
begin
  result.valid := false;
  undefine result.id;
  undefine result.epoch;
  Empty(result.translation);
end;

procedure ClearWalker(var walker: WalkerState);
begin
  walker.busy := false;
  undefine walker.page;
  undefine walker.epoch;
  undefine walker.read;
  Empty(walker.result);
end;

function Covers(t: Translation; page: Page): boolean;
begin
  return t.valid & (t.large | t.page = page);
end;

function Overlap(a: Translation; b: Translation): boolean;
begin
  return a.valid & b.valid & (a.large | b.large | a.page = b.page);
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

procedure Answer(var n: Machine; id: Id; translated: boolean; t: Translation);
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
  undefine n.request[id].walker;
  n.request[id].late := false;
end;

function QueueUsed(): Used;
var used: Used;
begin
  used := 0;
  for id: Id do
    if m.request[id].status = Queued | m.request[id].status = Walking then
      used := used + 1;
    end;
  end;
  return used;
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

-- CLOCK

ruleset request0: Input; request2: Input; respond0: boolean; respond1: boolean; action: Action do
  rule "cycle"
    (request0 = 0 | m.request[1].status = Unsent)
    & (request2 = 0 | (m.request[2].status = Unsent & (request2 = 1 | request2 = 3)))
    & (respond0 -> (m.walker[0].busy & !m.walker[0].read))
    & (respond1 -> (m.walker[1].busy & !m.walker[1].read))
    & (action = Remap -> m.version = 0)
    & (action = Invalidate -> !m.invalidated)
    & (exists id: Id do m.request[id].status != Done end)
  ==>
  var
    n: Machine;
    respond: array[Walker] of boolean;
    input: array[Port] of Input;
    flush: boolean;
    addressTaken: boolean;
    finishing: Walker;
    finishes: boolean;
    fillTaken: array[Port] of boolean;
    writeValid: array[Port] of boolean;
    writeIndex: array[Port] of Index;
    miss: array[Port] of Slot;
    candidate: array[Port] of Slot;
    winner: Port;
    hasWinner: boolean;
    started: Walker;
    starts: boolean;
    id: Id;
    page: Page;
    t: Translation;
    joined: boolean;
    p: Port;
    newId: Id;
    used: Used;
  begin
    n := m;
    respond[0] := respond0;
    respond[1] := respond1;
    input[0] := request0;
    input[1] := request2;
    flush := action = Invalidate;
    addressTaken := false;
    for q: Port do
      fillTaken[q] := false;
      writeValid[q] := false;
      undefine writeIndex[q];
      ClearSlot(miss[q]);
      ClearSlot(candidate[q]);
    end;

    -- PAGE TABLE READS
    for w: Walker do
      if respond[w] then
        if m.walker[w].epoch != m.epoch then
          -- An old walk reaching its read after T stops and answers retry.
          for r: Id do
            if m.request[r].status = Walking & m.request[r].walker = w then
              cover "old walk stops and answers retry" true;
              Answer(n, r, false, m.walker[w].result);
            end;
          end;
          ClearWalker(n.walker[w]);
        else
          page := m.walker[w].page;
          for r: Id do
            if m.request[r].status = Walking & m.request[r].walker = w & m.request[r].write then
              if m.version = 1 then n.dirty2m := true; else n.dirty4k[page] := true; end;
            end;
          end;
          n.walker[w].read := true;
          n.walker[w].result := TableRead(page);
          if m.version = 1 then
            n.walker[w].result.dirty := n.dirty2m;
          else
            n.walker[w].result.dirty := n.dirty4k[page];
          end;
        end;
      end;
    end;

    -- SWEEP HAS THE SRAM FIRST
    if m.sweeping & m.address.operation != SweepSet then
      ClearAddress(n.address);
      n.address.operation := SweepSet;
      addressTaken := true;
    else
      ClearAddress(n.address);
    end;

    -- WALK RESULTS
    finishes := false;
    for w: Walker do
      if !finishes & m.walker[w].busy & m.walker[w].read then
        if m.walker[w].epoch = m.epoch then
          if !addressTaken then
            finishes := true;
            finishing := w;
            addressTaken := true;
            n.address.operation := FillWay;
            n.address.epoch := m.walker[w].epoch;
            n.address.translation := m.walker[w].result;
          end;
        else
          finishes := true;
          finishing := w;
        end;
      end;
    end;
    if finishes then
      t := m.walker[finishing].result;
      for r: Id do
        if m.request[r].status = Walking & m.request[r].walker = finishing then
          if m.request[r].write & !t.dirty then
            assert m.request[r].late "write waiter missed by the swap";
            cover "late write waiter takes another walk" true;
            n.request[r].status := Queued;
            undefine n.request[r].walker;
            n.request[r].late := false;
          else
            Answer(n, r, true, t);
            p := PortOf(r);
            fillTaken[p] := true;
            n.port[p].fill.valid := true;
            n.port[p].fill.translation := ForMicroTlb(t);
            n.port[p].fill.epoch := m.walker[finishing].epoch;
          end;
        end;
      end;
      ClearWalker(n.walker[finishing]);
    end;

    -- SRAM OPERATION
    ClearResult(n.result);
    switch m.address.operation
    case Lookup:
      n.result.valid := true;
      n.result.id := m.address.id;
      n.result.epoch := m.address.epoch;
      for v: Way do
        if m.way[v].valid & m.way[v].page = m.request[m.address.id].page then
          n.result.translation := m.way[v];
        end;
      end;
    case FillWay:
      t := m.address.translation;
      joined := false;
      for v: Way do
        if !joined & m.way[v].valid & m.way[v].page = t.page then
          cover "fill replaces the way holding its page" true;
          n.way[v] := t;
          n.wayLru := WAYS - 1 - v;
          joined := true;
        end;
      end;
      for v: Way do
        if !joined & !m.way[v].valid then
          n.way[v] := t;
          n.wayLru := WAYS - 1 - v;
          joined := true;
        end;
      end;
      if !joined then
        n.way[m.wayLru] := t;
        n.wayLru := WAYS - 1 - m.wayLru;
      end;
    case SweepSet:
      for v: Way do
        Empty(n.way[v]);
      end;
      n.sweeping := false;
    end;

    -- WALK STARTS FROM THE QUEUE
    starts := false;
    used := QueueUsed();
    for r: Id do
      if !starts & m.request[r].status = Queued & !m.sweeping then
        joined := false;
        for w: Walker do
          if !joined & m.walker[w].busy & n.walker[w].busy & m.walker[w].page = m.request[r].page & m.walker[w].epoch = m.epoch then
            joined := true;
            n.request[r].status := Walking;
            n.request[r].walker := w;
            n.request[r].late := n.walker[w].read;
          end;
        end;
        if !joined then
          for w: Walker do
            if !starts & !m.walker[w].busy then
              starts := true;
              started := w;
              n.walker[w].busy := true;
              n.walker[w].page := m.request[r].page;
              n.walker[w].epoch := m.epoch;
              n.walker[w].read := false;
              n.request[r].status := Walking;
              n.request[r].walker := w;
              n.request[r].late := false;
            end;
          end;
        end;
      end;
    end;

    -- LOOKUP RESULT
    if m.result.valid then
      id := m.result.id;
      t := m.result.translation;
      p := PortOf(id);
      if t.valid & Passes(t, m.request[id].write) then
        cover "lookup from before T answers after T" m.result.epoch != m.epoch;
        Answer(n, id, true, t);
        if !fillTaken[p] then
          fillTaken[p] := true;
          n.port[p].fill.valid := true;
          n.port[p].fill.translation := ForMicroTlb(t);
          n.port[p].fill.epoch := m.result.epoch;
        end;
      elsif used = QUEUE_ENTRIES then
        cover "miss queue full" true;
        Answer(n, id, false, t);
      else
        -- The merge also sees a walk started in this cycle.
        joined := false;
        for w: Walker do
          if !joined & ((m.walker[w].busy & n.walker[w].busy) | (starts & started = w))
             & n.walker[w].page = m.request[id].page & n.walker[w].epoch = m.epoch then
            cover "merge onto a walk started in the same cycle" starts & started = w;
            joined := true;
            n.request[id].status := Walking;
            n.request[id].walker := w;
            n.request[id].late := n.walker[w].read;
          end;
        end;
        if !joined then
          n.request[id].status := Queued;
          for w: Walker do
            if !joined & !m.sweeping & !m.walker[w].busy & !(starts & started = w) then
              joined := true;
              n.walker[w].busy := true;
              n.walker[w].page := m.request[id].page;
              n.walker[w].epoch := m.epoch;
              n.walker[w].read := false;
              n.request[id].status := Walking;
              n.request[id].walker := w;
              n.request[id].late := false;
            end;
          end;
        end;
      end;
    end;

    -- MICRO-TLB FILL
    for q: Port do
      if !fillTaken[q] then
        ClearFill(n.port[q].fill);
      end;
      if flush then
        for i: Index do
          Empty(n.port[q].entry[i]);
        end;
      elsif m.port[q].fill.valid & m.port[q].fill.epoch = m.epoch then
        t := m.port[q].fill.translation;
        cover "2 MB fill over a 4 KB entry" t.large & exists i: Index do Overlap(m.port[q].entry[i], t) & !m.port[q].entry[i].large end;
        cover "4 KB fill under a 2 MB entry" !t.large & exists i: Index do Overlap(m.port[q].entry[i], t) & m.port[q].entry[i].large end;
        writeValid[q] := true;
        writeIndex[q] := Victim(q, t);
        if FILL_CLEARS_OVERLAPS then
          for i: Index do
            if Overlap(m.port[q].entry[i], t) then
              Empty(n.port[q].entry[i]);
            end;
          end;
        end;
        n.port[q].entry[writeIndex[q]] := t;
        n.port[q].lru := ENTRIES - 1 - writeIndex[q];
      end;
    end;

    -- HIT READ AND CHECK
    for q: Port do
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
          if !writeValid[q] then
            n.port[q].lru := ENTRIES - 1 - m.port[q].select.index;
          end;
        end;
        if m.port[q].select.hit & Passes(t, m.request[id].write) then
          Answer(n, id, true, t);
        else
          miss[q].valid := true;
          miss[q].id := id;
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
      end;
    end;

    -- MISS ARBITRATION
    for q: Port do
      if m.port[q].buffer[0].valid then
        candidate[q] := m.port[q].buffer[0];
      else
        candidate[q] := miss[q];
      end;
    end;
    hasWinner := false;
    if !addressTaken & !m.sweeping then
      for k: Port do
        p := (m.arbiterNext + k) % PORTS;
        if !hasWinner & candidate[p].valid then
          hasWinner := true;
          winner := p;
        end;
      end;
    end;
    if hasWinner then
      n.address.operation := Lookup;
      n.address.id := candidate[winner].id;
      n.address.epoch := m.epoch;
      n.arbiterNext := (winner + 1) % PORTS;
      n.request[candidate[winner].id].status := InPath;
    end;
    for q: Port do
      if hasWinner & winner = q & m.port[q].buffer[0].valid then
        n.port[q].buffer[0] := m.port[q].buffer[1];
        ClearSlot(n.port[q].buffer[1]);
      end;
      if miss[q].valid & !(hasWinner & winner = q & !m.port[q].buffer[0].valid) then
        if !n.port[q].buffer[0].valid then
          n.port[q].buffer[0] := miss[q];
        else
          assert !n.port[q].buffer[1].valid "miss buffer overflow";
          n.port[q].buffer[1] := miss[q];
        end;
      end;
    end;

    -- REQUESTS ACCEPTED
    for q: Port do
      ClearSlot(n.port[q].input);
      if input[q] != 0 then
        if q = 1 then
          newId := 2;
        elsif m.request[0].status = Unsent then
          newId := 0;
        else
          newId := 1;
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
      undefine m.request[id].walker;
      m.request[id].late := false;
    end;
    for q: Port do
      ClearSlot(m.port[q].input);
      ClearSelect(m.port[q].select);
      for d: Depth do
        ClearSlot(m.port[q].buffer[d]);
      end;
      for i: Index do
        Empty(m.port[q].entry[i]);
      end;
      m.port[q].lru := 0;
      ClearFill(m.port[q].fill);
    end;
    m.arbiterNext := 0;
    ClearAddress(m.address);
    ClearResult(m.result);
    for v: Way do
      Empty(m.way[v]);
    end;
    m.wayLru := 0;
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
    (a != b & m.walker[a].busy & m.walker[b].busy)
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

cover "fill dropped for its epoch"
  exists q: Port do m.port[q].fill.valid & m.port[q].fill.epoch != m.epoch end;

liveness "every request is answered"
  forall id: Id do m.request[id].status = Unsent | m.request[id].status = Done end;
