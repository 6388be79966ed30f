const
  PORTS: 2;
  SLOTS: 2;                     -- port 0 sends two requests in order, port 1 one read
  WALKERS: 2;
  PAGES: 2;
  QUEUE_ENTRIES: 3;
  FAULT_ENTRIES: 1;

  -- RULE VERSIONS
  DRAIN_BEFORE_COMPLETION: true;
  WALK_CACHE_REPAIR: true;
  WAITER_KEEPS_AGE: true;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  Walker: 0..WALKERS-1;
  Page: 0..PAGES-1;
  Count: 0..4;

  Phase: enum {Unsent, Waiting, Queued, Walking, Faulted, Answering, Done};
  Answer: enum {Translated, Fault, Retry};
  Sweep: enum {Before, Sweeping, Swept};
  WalkStep: enum {Idle, UpperRead, LeafRead, Swap};
  Access: enum {NoAccess, ReadUpper, ReadLeaf, SwapLeaf};

  Request: record
    phase: Phase;
    page: Page;
    write: boolean;
    walker: Walker;
    late: boolean;              -- joined after its walker issued the swap
    answer: Answer;
    answerEpoch: boolean;
    fresh: boolean;             -- rests only on reads issued after T
    afterCompletion: boolean;
  end;

  Entry: record
    valid: boolean;
    writable: boolean;
    dirty: boolean;
    fresh: boolean;
  end;

  Leaf: record
    present: boolean;
    writable: boolean;
    accessed: boolean;
    dirty: boolean;
  end;

  WalkerState: record
    step: WalkStep;
    page: Page;
    epoch: boolean;
    cached: boolean;            -- upper entry taken from the walk cache
    upperWritable: boolean;
    leaf: Leaf;
    fresh: boolean;
  end;

  Channel: record
    request: Access;
    compare: Leaf;
    swap: Leaf;
    upperWritable: boolean;
    leaf: Leaf;
  end;

var
  request: array[Port] of array[Slot] of Request;
  firstQueued: array[Port] of Slot;
  microTlb: array[Port] of array[Page] of Entry;
  l2Tlb: array[Page] of Entry;
  walkCache: Entry;
  walker: array[Walker] of WalkerState;
  channel: array[Walker] of Channel;
  upperWritable: boolean;
  leaf: array[Page] of Leaf;
  epoch: boolean;
  sweep: Sweep;
  completed: boolean;
  unmapped: boolean;
  upgraded: boolean;
  faultCount: 0..FAULT_ENTRIES;
  recorded: array[Port] of array[Slot] of boolean;   -- checker only

-- HELPERS

procedure ClearEntry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.writable;
  undefine entry.dirty;
  undefine entry.fresh;
end;

procedure ClearChannel(w: Walker);
begin
  channel[w].request := NoAccess;
  undefine channel[w].compare;
  undefine channel[w].swap;
  undefine channel[w].upperWritable;
  undefine channel[w].leaf;
end;

procedure ClearWalker(w: Walker);
begin
  walker[w].step := Idle;
  undefine walker[w].page;
  undefine walker[w].epoch;
  undefine walker[w].cached;
  undefine walker[w].upperWritable;
  undefine walker[w].leaf;
  undefine walker[w].fresh;
end;

function InQueue(phase: Phase): boolean;
begin
  return phase = Queued | phase = Walking | phase = Faulted;
end;

function QueueUsed(): Count;
var used: Count;
begin
  used := 0;
  for p: Port do
    for s: Slot do
      if InQueue(request[p][s].phase) then
        used := used + 1;
      end;
    end;
  end;
  return used;
end;

-- An older entry of the port is one allocated first and not yet resolved.
function OlderUnresolved(p: Port; s: Slot): boolean;
begin
  return exists o: Slot do
    o != s & InQueue(request[p][o].phase) & firstQueued[p] = o
  end;
end;

procedure Allocate(p: Port; s: Slot);
begin
  firstQueued[p] := s;
  for o: Slot do
    if o != s & InQueue(request[p][o].phase) then
      firstQueued[p] := o;
    end;
  end;
end;

procedure Give(p: Port; s: Slot; answer: Answer; answerEpoch: boolean; fresh: boolean);
begin
  assert request[p][s].phase != Answering & request[p][s].phase != Done "request answered twice";
  request[p][s].phase := Answering;
  request[p][s].answer := answer;
  request[p][s].answerEpoch := answerEpoch;
  request[p][s].fresh := fresh;
  undefine request[p][s].walker;
  request[p][s].late := false;
end;

function Passes(entry: Entry; write: boolean): boolean;
begin
  return entry.valid & (!write | (entry.writable & entry.dirty));
end;

function SameEpochWalker(page: Page; var found: Walker): boolean;
begin
  for w: Walker do
    if walker[w].step != Idle & walker[w].page = page & walker[w].epoch = epoch then
      found := w;
      return true;
    end;
  end;
  return false;
end;

procedure Join(p: Port; s: Slot; w: Walker);
begin
  request[p][s].phase := Walking;
  request[p][s].walker := w;
  request[p][s].late := walker[w].step = Swap;
end;

procedure Issue(w: Walker; access: Access);
begin
  assert channel[w].request = NoAccess "second request on one memory ID";
  channel[w].request := access;
  walker[w].fresh := walker[w].fresh & sweep != Before;
end;

procedure StartWalk(p: Port; s: Slot; w: Walker);
begin
  walker[w].page := request[p][s].page;
  walker[w].epoch := epoch;
  walker[w].fresh := true;
  undefine walker[w].leaf;
  if walkCache.valid then
    walker[w].cached := true;
    walker[w].upperWritable := walkCache.writable;
    walker[w].fresh := walkCache.fresh;
    walker[w].step := LeafRead;
    Issue(w, ReadLeaf);
  else
    walker[w].cached := false;
    undefine walker[w].upperWritable;
    walker[w].step := UpperRead;
    Issue(w, ReadUpper);
  end;
  Join(p, s, w);
end;

-- Old-epoch walks stop at their next step once T has passed.
procedure StopWalk(w: Walker);
begin
  for p: Port do
    for s: Slot do
      if request[p][s].phase = Walking & request[p][s].walker = w then
        cover "old walk stops and answers retry" true;
        Give(p, s, Retry, walker[w].epoch, false);
      end;
    end;
  end;
  ClearWalker(w);
end;

procedure FinishWalk(w: Walker);
var
  writable: boolean;
  faulting: boolean;
  page: Page;
begin
  page := walker[w].page;
  writable := walker[w].upperWritable & walker[w].leaf.writable;

  -- walk cache repair
  faulting := false;
  for p: Port do
    for s: Slot do
      if request[p][s].phase = Walking & request[p][s].walker = w then
        if !walker[w].leaf.present | (request[p][s].write & !writable) then
          faulting := true;
        end;
      end;
    end;
  end;
  if WALK_CACHE_REPAIR & faulting & walker[w].cached then
    cover "walk repeated without the walk cache" true;
    walker[w].cached := false;
    walker[w].fresh := true;
    undefine walker[w].upperWritable;
    undefine walker[w].leaf;
    walker[w].step := UpperRead;
    Issue(w, ReadUpper);
    return;
  end;

  -- answers
  for p: Port do
    for s: Slot do
      if request[p][s].phase = Walking & request[p][s].walker = w then
        if !walker[w].leaf.present | (request[p][s].write & !writable) then
          assert !(walker[w].cached & leaf[page].present & upperWritable & leaf[page].writable)
            "fault from a cached upper entry where the full walk succeeds";
          request[p][s].phase := Faulted;
          request[p][s].fresh := walker[w].fresh;
          request[p][s].answerEpoch := walker[w].epoch;
          undefine request[p][s].walker;
          request[p][s].late := false;
        elsif request[p][s].write & !walker[w].leaf.dirty then
          assert request[p][s].late "write waiter missed by the swap";
          cover "late write waiter takes another walk" true;
          request[p][s].phase := Queued;
          undefine request[p][s].walker;
          request[p][s].late := false;
          if !WAITER_KEEPS_AGE then
            Allocate(p, s);
          end;
        else
          assert walker[w].leaf.accessed "translation from a leaf with A clear";
          Give(p, s, Translated, walker[w].epoch, walker[w].fresh);
          if walker[w].epoch = epoch then
            microTlb[p][page].valid := true;
            microTlb[p][page].writable := writable;
            microTlb[p][page].dirty := walker[w].leaf.dirty;
            microTlb[p][page].fresh := walker[w].fresh;
          end;
        end;
      end;
    end;
  end;

  -- fills
  if walker[w].epoch = epoch & walker[w].leaf.present & walker[w].leaf.accessed then
    l2Tlb[page].valid := true;
    l2Tlb[page].writable := writable;
    l2Tlb[page].dirty := walker[w].leaf.dirty;
    l2Tlb[page].fresh := walker[w].fresh;
  end;
  ClearWalker(w);
end;

procedure CheckLeaf(w: Walker);
var
  writable: boolean;
  needDirty: boolean;
begin
  writable := walker[w].upperWritable & walker[w].leaf.writable;
  needDirty := false;
  for p: Port do
    for s: Slot do
      if request[p][s].phase = Walking & request[p][s].walker = w then
        request[p][s].late := false;
        if request[p][s].write & writable & !walker[w].leaf.dirty then
          needDirty := true;
        end;
      end;
    end;
  end;
  if walker[w].leaf.present & (!walker[w].leaf.accessed | needDirty) then
    channel[w].compare := walker[w].leaf;
    channel[w].swap := walker[w].leaf;
    channel[w].swap.accessed := true;
    if needDirty then
      channel[w].swap.dirty := true;
    end;
    walker[w].step := Swap;
    Issue(w, SwapLeaf);
  else
    FinishWalk(w);
  end;
end;

-- CLIENTS AND PORTS

ruleset p: Port; s: Slot; page: Page; write: boolean do
  rule "send"
    request[p][s].phase = Unsent & (s = 0 | (p = 0 & request[p][0].phase != Unsent))
    & (p = 0 | !write)
  ==>
  begin
    request[p][s].page := page;
    request[p][s].write := write;
    request[p][s].afterCompletion := completed;
    if Passes(microTlb[p][page], write) then
      Give(p, s, Translated, epoch, microTlb[p][page].fresh);
    else
      request[p][s].phase := Waiting;
    end;
  end;
end;

ruleset p: Port; s: Slot do
  rule "deliver"
    request[p][s].phase = Answering
  ==>
  var page: Page;
  begin
    page := request[p][s].page;
    if request[p][s].afterCompletion & request[p][s].answer != Retry then
      assert request[p][s].fresh "request after completion answered from a read before T";
    end;
    if request[p][s].answer = Translated then
      cover "request after completion translated" request[p][s].afterCompletion;
      assert !(completed & unmapped & page = 0) "translation of an unmapped page after completion";
      assert !request[p][s].write | leaf[page].dirty "write translated with D clear in memory";
    end;
    request[p][s].phase := Done;
  end;
end;

-- MISS PATH

ruleset p: Port; s: Slot do
  rule "lookup"
    request[p][s].phase = Waiting & sweep != Sweeping
    & (s = 0 | request[p][0].phase != Waiting)
  ==>
  var
    page: Page;
    found: Walker;
  begin
    page := request[p][s].page;
    if Passes(l2Tlb[page], request[p][s].write) then
      Give(p, s, Translated, epoch, l2Tlb[page].fresh);
      microTlb[p][page] := l2Tlb[page];
    elsif QueueUsed() = QUEUE_ENTRIES then
      Give(p, s, Retry, epoch, false);
    else
      Allocate(p, s);
      if SameEpochWalker(page, found) then
        Join(p, s, found);
      else
        request[p][s].phase := Queued;
      end;
    end;
  end;

  rule "dispatch"
    request[p][s].phase = Queued & sweep != Sweeping
    & (exists w: Walker do walker[w].step = Idle end
       | exists w: Walker do walker[w].step != Idle & walker[w].page = request[p][s].page & walker[w].epoch = epoch end)
  ==>
  var found: Walker;
  begin
    if SameEpochWalker(request[p][s].page, found) then
      Join(p, s, found);
    else
      for w: Walker do
        if request[p][s].phase = Queued & walker[w].step = Idle then
          StartWalk(p, s, w);
        end;
      end;
    end;
  end;

  rule "write fault record"
    request[p][s].phase = Faulted & !OlderUnresolved(p, s)
  ==>
  begin
    if faultCount < FAULT_ENTRIES then
      for o: Slot do
        if o > s then
          assert !recorded[p][o] "fault records out of arrival order";
        end;
      end;
      recorded[p][s] := true;
      faultCount := faultCount + 1;
      Give(p, s, Fault, request[p][s].answerEpoch, request[p][s].fresh);
    else
      cover "fault buffer full" true;
      Give(p, s, Retry, request[p][s].answerEpoch, false);
    end;
  end;
end;

-- WALKERS AND MEMORY

ruleset w: Walker do
  rule "memory responds"
    channel[w].request != NoAccess
  ==>
  var
    access: Access;
    page: Page;
  begin
    assert !(completed & walker[w].epoch != epoch) "old walk reaches memory after completion";
    access := channel[w].request;
    page := walker[w].page;
    switch access
    case ReadUpper:
      channel[w].upperWritable := upperWritable;
    case ReadLeaf:
      channel[w].leaf := leaf[page];
    case SwapLeaf:
      channel[w].leaf := leaf[page];
      if leaf[page] = channel[w].compare then
        leaf[page] := channel[w].swap;
      end;
    end;

    switch walker[w].step
    case UpperRead:
      assert access = ReadUpper "unexpected memory response";
    case LeafRead:
      assert access = ReadLeaf "unexpected memory response";
    case Swap:
      assert access = SwapLeaf "unexpected memory response";
    else
      error "memory response to an idle walker";
    end;

    if DRAIN_BEFORE_COMPLETION & walker[w].epoch != epoch then
      ClearChannel(w);
      StopWalk(w);
    else
      switch access
      case ReadUpper:
        walker[w].upperWritable := channel[w].upperWritable;
        if walker[w].epoch = epoch then
          walkCache.valid := true;
          walkCache.writable := channel[w].upperWritable;
          walkCache.fresh := walker[w].fresh;
        end;
        ClearChannel(w);
        walker[w].step := LeafRead;
        Issue(w, ReadLeaf);
      case ReadLeaf:
        walker[w].leaf := channel[w].leaf;
        ClearChannel(w);
        CheckLeaf(w);
      case SwapLeaf:
        if channel[w].leaf = channel[w].compare then
          walker[w].leaf := channel[w].swap;
          ClearChannel(w);
          FinishWalk(w);
        else
          cover "swap mismatch and read again" true;
          ClearChannel(w);
          walker[w].step := LeafRead;
          Issue(w, ReadLeaf);
        end;
      end;
    end;
  end;
end;

-- SOFTWARE AND INVALIDATION

rule "unmap page 0"
  sweep = Before & !unmapped
==>
begin
  unmapped := true;
  leaf[0].present := false;
end;

rule "upgrade upper entry"
  !upgraded
==>
begin
  upgraded := true;
  upperWritable := true;
end;

rule "invalidate all"
  sweep = Before
==>
begin
  epoch := !epoch;
  sweep := Sweeping;
  for p: Port do
    for page: Page do
      ClearEntry(microTlb[p][page]);
    end;
  end;
end;

rule "sweep ends"
  sweep = Sweeping
==>
begin
  sweep := Swept;
  for page: Page do
    ClearEntry(l2Tlb[page]);
  end;
  ClearEntry(walkCache);
end;

rule "completion response"
  !completed & sweep != Before
  & (!DRAIN_BEFORE_COMPLETION
     | (sweep = Swept
        & forall w: Walker do walker[w].step = Idle | walker[w].epoch = epoch end
        & forall p: Port do forall s: Slot do
            request[p][s].phase != Answering | request[p][s].answerEpoch = epoch
          end end))
==>
begin
  completed := true;
end;

rule "pop fault record"
  faultCount > 0
==>
begin
  faultCount := faultCount - 1;
end;

rule "all answered"
  forall p: Port do forall s: Slot do
    request[p][s].phase = Done | (p != 0 & s != 0)
  end end
==>
begin
end;

startstate
begin
  for p: Port do
    for s: Slot do
      request[p][s].phase := Unsent;
      undefine request[p][s].page;
      undefine request[p][s].write;
      undefine request[p][s].walker;
      request[p][s].late := false;
      undefine request[p][s].answer;
      undefine request[p][s].answerEpoch;
      undefine request[p][s].fresh;
      undefine request[p][s].afterCompletion;
      recorded[p][s] := false;
    end;
    undefine firstQueued[p];
    for page: Page do
      ClearEntry(microTlb[p][page]);
    end;
  end;
  for page: Page do
    ClearEntry(l2Tlb[page]);
  end;
  ClearEntry(walkCache);
  for w: Walker do
    ClearWalker(w);
    ClearChannel(w);
  end;

  -- page 0 writable and clean, page 1 read-only, upper entry read-only until upgraded
  upperWritable := false;
  leaf[0].present := true;
  leaf[0].writable := true;
  leaf[0].accessed := false;
  leaf[0].dirty := false;
  leaf[1].present := true;
  leaf[1].writable := false;
  leaf[1].accessed := false;
  leaf[1].dirty := false;

  epoch := false;
  sweep := Before;
  completed := false;
  unmapped := false;
  upgraded := false;
  faultCount := 0;
end;

-- PROPERTIES

invariant "miss queue within its size"
  QueueUsed() <= QUEUE_ENTRIES;

invariant "one walk a page and epoch"
  forall a: Walker do forall b: Walker do
    (a != b & walker[a].step != Idle & walker[b].step != Idle)
    -> !(walker[a].page = walker[b].page & walker[a].epoch = walker[b].epoch)
  end end;

invariant "waiters have a busy walker"
  forall p: Port do forall s: Slot do
    request[p][s].phase = Walking -> walker[request[p][s].walker].step != Idle
  end end;

invariant "no fill from before T survives the sweep"
  sweep = Swept ->
    ((walkCache.valid -> walkCache.fresh)
     & forall page: Page do l2Tlb[page].valid -> l2Tlb[page].fresh end
     & forall p: Port do forall page: Page do microTlb[p][page].valid -> microTlb[p][page].fresh end end);

cover "fault waits for an older entry of its port"
  exists p: Port do exists s: Slot do
    request[p][s].phase = Faulted & OlderUnresolved(p, s)
  end end;

cover "write merged onto a walk of a read"
  exists p: Port do exists s: Slot do exists o: Port do
    request[p][s].phase = Walking & request[p][s].write
    & request[o][0].phase = Walking & !request[o][0].write
    & request[o][0].walker = request[p][s].walker
  end end end;

liveness "every request is answered"
  forall p: Port do forall s: Slot do
    request[p][s].phase = Unsent | request[p][s].phase = Done
  end end;
