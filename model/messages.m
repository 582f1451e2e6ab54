-- DDP message ordering

const
  SEGMENTS: 3;
  OUTPUT_DEPTH: 3;
  FIFO_DEPTH: 2;
  DMA_DEPTH: 2;
  HOLD_DEPTH: 2;
  QUEUE_DEPTH: 3;
  COMMANDS: 2 * SEGMENTS;

  -- The host loads a handle only after its evict has been answered. Set true to
  -- let it load a resident handle, which mixes two incarnations.
  LOAD_RESIDENT: false;

  -- Send an evict marker for a load too, and answer the load after its evt pulse.
  -- With this set, a load of a resident handle is safe.
  LOAD_SENDS_MARKER: false;

type
  Flow: scalarset(2);
  Incarnation: 0..2;
  Sequence: 0..SEGMENTS;
  Count: 0..COMMANDS;
  Shape: enum { InOrderOnePage, InOrderTwoPages, OutOfOrder, HandedToSoftware };

  -- The incarnation of the handle and the count of commands sent before an update
  -- are checker fields. No bus carries them.
  WordKind: enum { Command, Update, ExceptionRecord, Marker };
  Word: record
    kind: WordKind;
    flow: Flow;
    incarnation: Incarnation;
    sequence: Sequence;
    commands: Count;
  end;

  RecordKind: enum { Release, ExceptionFirst, ExceptionSecond };
  Entry: record
    kind: RecordKind;
    flow: Flow;
    incarnation: Incarnation;
    sequence: Sequence;
    commands: Count;
    open: boolean;
  end;

  Held: record
    word: Word;
    ahead: 0..DMA_DEPTH;
  end;

  Operation: enum { Load, Evict };
  HubState: enum { Idle, Offered, Loading, Waiting, Answering };

var
  -- descriptor port
  sent: 0..SEGMENTS;
  holding: record
    valid: boolean;
    flow: Flow;
    shape: Shape;
  end;

  -- slice
  resident: array [Flow] of boolean;
  current: array [Flow] of Incarnation;
  next: array [Flow] of Sequence;
  loading: record
    valid: boolean;
    flow: Flow;
  end;
  issued: Count;
  output: array [0..OUTPUT_DEPTH - 1] of Word;
  outputCount: 0..OUTPUT_DEPTH;
  response: record
    valid: boolean;
    operation: Operation;
    flow: Flow;
    ended: Incarnation;
    started: Incarnation;
  end;

  -- completion partition
  fifo: array [0..FIFO_DEPTH - 1] of Word;
  fifoCount: 0..FIFO_DEPTH;
  dma: array [0..DMA_DEPTH - 1] of Word;
  dmaCount: 0..DMA_DEPTH;
  hold: array [0..HOLD_DEPTH - 1] of Held;
  holdCount: 0..HOLD_DEPTH;
  queue: array [0..QUEUE_DEPTH - 1] of Entry;
  queueCount: 0..QUEUE_DEPTH;
  marker: record
    valid: boolean;
    flow: Flow;
    ahead: 0..QUEUE_DEPTH;
  end;

  -- context hub
  hub: record
    state: HubState;
    operation: Operation;
    flow: Flow;
    response: boolean;
    passed: boolean;
    ended: Incarnation;
    started: Incarnation;
  end;

  -- host
  evictsLeft: 0..1;
  loadsLeft: 0..1;
  loaded: array [Flow] of boolean;
  oldestLive: array [Flow] of Incarnation;
  released: array [Flow] of record
    incarnation: Incarnation;
    sequence: Sequence;
  end;
  accepted: Count;

-- queue helpers

procedure PushOutput(word: Word);
begin
  output[outputCount] := word;
  outputCount := outputCount + 1;
end;

procedure PopOutput();
begin
  for i := 0 to OUTPUT_DEPTH - 2 do
    output[i] := output[i + 1];
  end;
  undefine output[OUTPUT_DEPTH - 1];
  outputCount := outputCount - 1;
end;

procedure PopFifo();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifoCount := fifoCount - 1;
end;

procedure PopDma();
begin
  for i := 0 to DMA_DEPTH - 2 do
    dma[i] := dma[i + 1];
  end;
  undefine dma[DMA_DEPTH - 1];
  dmaCount := dmaCount - 1;
end;

procedure PopHold();
begin
  for i := 0 to HOLD_DEPTH - 2 do
    hold[i] := hold[i + 1];
  end;
  undefine hold[HOLD_DEPTH - 1];
  holdCount := holdCount - 1;
end;

procedure PopQueue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queueCount := queueCount - 1;
end;

procedure CloseRecord(flow: Flow);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queueCount then
      if queue[i].open & queue[i].flow = flow then
        queue[i].open := false;
      end;
    end;
  end;
end;

procedure AppendRecord(kind: RecordKind; word: Word; open: boolean);
begin
  queue[queueCount].kind := kind;
  queue[queueCount].flow := word.flow;
  queue[queueCount].open := open;
  if !isundefined(word.incarnation) then
    queue[queueCount].incarnation := word.incarnation;
  end;
  if kind = Release then
    queue[queueCount].sequence := word.sequence;
    queue[queueCount].commands := word.commands;
  end;
  queueCount := queueCount + 1;
end;

-- checks

function Belongs(word: Word; flow: Flow; incarnation: Incarnation): boolean;
begin
  if word.kind = Marker | word.flow != flow | isundefined(word.incarnation) then
    return false;
  end;
  return word.incarnation = incarnation;
end;

function Pending(flow: Flow; incarnation: Incarnation): boolean;
begin
  return exists i: 0..OUTPUT_DEPTH - 1 do i < outputCount & Belongs(output[i], flow, incarnation) end
    | exists i: 0..FIFO_DEPTH - 1 do i < fifoCount & Belongs(fifo[i], flow, incarnation) end
    | exists i: 0..DMA_DEPTH - 1 do i < dmaCount & Belongs(dma[i], flow, incarnation) end
    | exists i: 0..HOLD_DEPTH - 1 do i < holdCount & Belongs(hold[i].word, flow, incarnation) end
    | exists i: 0..QUEUE_DEPTH - 1 do
        i < queueCount & queue[i].flow = flow & !isundefined(queue[i].incarnation)
        & queue[i].incarnation = incarnation
      end;
end;

function Words(flow: Flow; shape: Shape): 1..3;
begin
  if !resident[flow] | shape = HandedToSoftware then
    return 1;
  end;
  switch shape
  case InOrderOnePage: return 2;
  case InOrderTwoPages: return 3;
  else return 1;
  end;
end;

function Quiet(): boolean;
begin
  return !holding.valid & outputCount = 0 & !response.valid & fifoCount = 0 & dmaCount = 0
    & holdCount = 0 & queueCount = 0 & !marker.valid & hub.state = Idle;
end;

startstate "both flows resident"
begin
  sent := 0;
  holding.valid := false;
  undefine holding.flow;
  undefine holding.shape;

  for flow: Flow do
    resident[flow] := true;
    loaded[flow] := true;
    current[flow] := 0;
    next[flow] := 0;
    oldestLive[flow] := 0;
    undefine released[flow];
  end;
  loading.valid := false;
  undefine loading.flow;
  issued := 0;
  undefine output;
  outputCount := 0;
  undefine response;
  response.valid := false;

  undefine fifo;
  fifoCount := 0;
  undefine dma;
  dmaCount := 0;
  undefine hold;
  holdCount := 0;
  undefine queue;
  queueCount := 0;
  undefine marker;
  marker.valid := false;

  undefine hub;
  hub.state := Idle;

  evictsLeft := 1;
  loadsLeft := 1;
  accepted := 0;
end;

-- parser sends a descriptor

ruleset flow: Flow; shape: Shape do
  rule "descriptor"
    sent < SEGMENTS & !holding.valid
  ==>
  begin
    holding.valid := true;
    holding.flow := flow;
    holding.shape := shape;
    sent := sent + 1;
  end;
end;

-- host sends a context request

ruleset flow: Flow; operation: Operation do
  rule "context request"
    hub.state = Idle
    & (operation = Evict ? evictsLeft > 0 : loadsLeft > 0 & (LOAD_RESIDENT | !loaded[flow]))
  ==>
  begin
    if operation = Evict then
      evictsLeft := evictsLeft - 1;
    else
      loadsLeft := loadsLeft - 1;
    end;
    hub.state := Offered;
    hub.operation := operation;
    hub.flow := flow;
    hub.response := false;
    hub.passed := false;
  end;
end;

-- slice takes a segment

rule "segment"
  holding.valid & hub.state != Loading & outputCount + Words(holding.flow, holding.shape) <= OUTPUT_DEPTH
==>
var
  word: Word;
begin
  assert !loading.valid "segment between the words of a load";

  word.flow := holding.flow;
  if !resident[holding.flow] then
    word.kind := ExceptionRecord;
    PushOutput(word);
  elsif holding.shape = HandedToSoftware then
    word.kind := ExceptionRecord;
    word.incarnation := current[holding.flow];
    PushOutput(word);
  else
    -- send one command per page
    word.kind := Command;
    word.incarnation := current[holding.flow];
    for page := 1 to (holding.shape = InOrderTwoPages ? 2 : 1) do
      PushOutput(word);
      issued := issued + 1;
    end;

    -- send the completion update behind them
    if holding.shape != OutOfOrder then
      next[holding.flow] := next[holding.flow] + 1;
      word.kind := Update;
      word.sequence := next[holding.flow];
      word.commands := issued;
      PushOutput(word);
    end;
  end;

  holding.valid := false;
  undefine holding.flow;
  undefine holding.shape;
end;

-- slice takes a context request

rule "evict"
  hub.state = Offered & hub.operation = Evict & !response.valid & outputCount < OUTPUT_DEPTH
==>
var
  word: Word;
begin
  assert !loading.valid "evict inside a load";

  response.valid := true;
  response.operation := Evict;
  response.flow := hub.flow;
  if resident[hub.flow] then
    response.ended := current[hub.flow];
    cover "evict with a command still in flight" Pending(hub.flow, current[hub.flow]);
  end;
  resident[hub.flow] := false;
  undefine next[hub.flow];

  word.kind := Marker;
  word.flow := hub.flow;
  PushOutput(word);
  hub.state := Waiting;
end;

rule "load header"
  hub.state = Offered & hub.operation = Load & (!LOAD_SENDS_MARKER | outputCount < OUTPUT_DEPTH)
==>
var
  word: Word;
begin
  assert !loading.valid "load inside a load";

  if LOAD_SENDS_MARKER then
    word.kind := Marker;
    word.flow := hub.flow;
    PushOutput(word);
  end;
  loading.valid := true;
  loading.flow := hub.flow;
  hub.state := Loading;
end;

rule "load page words"
  hub.state = Loading & !response.valid
==>
begin
  assert loading.valid & loading.flow = hub.flow "page words without their header";

  response.valid := true;
  response.operation := Load;
  response.flow := hub.flow;
  cover "reload after an evict" !resident[hub.flow];
  if resident[hub.flow] then
    response.ended := current[hub.flow];
  end;
  current[hub.flow] := current[hub.flow] + 1;
  response.started := current[hub.flow];
  resident[hub.flow] := true;
  next[hub.flow] := 0;

  loading.valid := false;
  undefine loading.flow;
  hub.state := Waiting;
end;

-- slice sends on cmd_ and rsp_

rule "cmd_"
  outputCount > 0 & fifoCount < FIFO_DEPTH
==>
begin
  fifo[fifoCount] := output[0];
  fifoCount := fifoCount + 1;
  PopOutput();
end;

rule "rsp_"
  response.valid
==>
begin
  assert hub.state = Waiting & !hub.response "unexpected slice response";
  assert hub.operation = response.operation & hub.flow = response.flow "response to another request";

  hub.response := true;
  if !isundefined(response.ended) then
    hub.ended := response.ended;
  end;
  if !isundefined(response.started) then
    hub.started := response.started;
  end;
  undefine response;
  response.valid := false;
end;

-- completion partition grants a command to dma_

rule "grant"
  fifoCount > 0 & fifo[0].kind = Command & dmaCount < DMA_DEPTH
==>
begin
  dma[dmaCount] := fifo[0];
  dmaCount := dmaCount + 1;
  PopFifo();
end;

-- move a record past the FIFO head at once

rule "hold"
  fifoCount > 0 & fifo[0].kind != Command & holdCount < HOLD_DEPTH
==>
begin
  hold[holdCount].word := fifo[0];
  hold[holdCount].ahead := dmaCount;
  cover "record waits for its commands" dmaCount > 0;
  holdCount := holdCount + 1;
  PopFifo();
end;

-- host accepts a command on dma_

rule "dma_ ready"
  dmaCount > 0
==>
begin
  assert dma[0].incarnation >= oldestLive[dma[0].flow] "command after its flow was given back";

  accepted := accepted + 1;
  for i := 0 to HOLD_DEPTH - 1 do
    if i < holdCount then
      if hold[i].ahead > 0 then
        hold[i].ahead := hold[i].ahead - 1;
      end;
    end;
  end;
  PopDma();
end;

-- coalesce or queue the oldest held record

rule "coalesce"
  holdCount > 0 & hold[0].ahead = 0
  & (hold[0].word.kind = Update
       -> (queueCount < QUEUE_DEPTH
           | exists i: 0..QUEUE_DEPTH - 1 do i < queueCount & queue[i].open & queue[i].flow = hold[0].word.flow end))
  & (hold[0].word.kind = ExceptionRecord -> queueCount + 2 <= QUEUE_DEPTH)
==>
var
  word: Word;
  merged: boolean;
begin
  word := hold[0].word;
  switch word.kind
  case Update:
    merged := false;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queueCount then
        if queue[i].open & queue[i].flow = word.flow then
          assert queue[i].incarnation = word.incarnation "record mixes two incarnations of a handle";
          queue[i].sequence := word.sequence;
          queue[i].commands := word.commands;
          merged := true;
          cover "update coalesced" true;
        end;
      end;
    end;
    if !merged then
      AppendRecord(Release, word, true);
    end;

  case ExceptionRecord:
    cover "exception closes an open record"
      exists i: 0..QUEUE_DEPTH - 1 do i < queueCount & queue[i].open & queue[i].flow = word.flow end;
    CloseRecord(word.flow);
    AppendRecord(ExceptionFirst, word, false);
    AppendRecord(ExceptionSecond, word, false);

  case Marker:
    assert !marker.valid "second marker while one is pending";
    CloseRecord(word.flow);
    marker.valid := true;
    marker.flow := word.flow;
    marker.ahead := queueCount;
    cover "marker behind a waiting record" queueCount > 0;

  else
    error "command in the hold FIFO";
  end;
  PopHold();
end;

-- host accepts a record on cpl_

rule "cpl_ ready"
  queueCount > 0
==>
begin
  alias entry: queue[0] do
    if !isundefined(entry.incarnation) then
      assert entry.incarnation >= oldestLive[entry.flow] "record after its flow was given back";
    end;
    if entry.kind = Release then
      assert entry.commands <= accepted "release before its commands were accepted";
      alias last: released[entry.flow] do
        if !isundefined(last.incarnation) then
          assert entry.incarnation >= last.incarnation "release of an older incarnation";
          if entry.incarnation = last.incarnation then
            assert entry.sequence > last.sequence "releases out of sequence order";
          end;
        end;
        last.incarnation := entry.incarnation;
        last.sequence := entry.sequence;
      end;
    end;
  end;

  if marker.valid then
    if marker.ahead > 0 then
      marker.ahead := marker.ahead - 1;
    end;
  end;
  PopQueue();
end;

-- completion partition pulses evt

rule "evt"
  marker.valid & marker.ahead = 0
==>
begin
  assert hub.state = Waiting | hub.state = Loading "unexpected evt pulse";
  assert hub.flow = marker.flow & !hub.passed "evt pulse for another flow";

  hub.passed := true;
  undefine marker;
  marker.valid := false;
end;

-- hub answers on ctx_rsp

rule "answer"
  hub.state = Waiting & hub.response & (hub.passed | hub.operation = Load & !LOAD_SENDS_MARKER)
==>
begin
  if !isundefined(hub.ended) then
    assert !Pending(hub.flow, hub.ended) "answer before the flow's commands and records left";
  end;
  hub.state := Answering;
end;

rule "ctx_rsp ready"
  hub.state = Answering
==>
begin
  loaded[hub.flow] := hub.operation = Load;
  if !isundefined(hub.ended) then
    oldestLive[hub.flow] := hub.ended + 1;
  end;
  if !isundefined(hub.started) then
    oldestLive[hub.flow] := hub.started;
  end;
  undefine hub;
  hub.state := Idle;
end;

cover "cmd_ready low with a word waiting" fifoCount = FIFO_DEPTH & outputCount > 0;
cover "completion queue full" queueCount = QUEUE_DEPTH;

liveness "every message leaves" Quiet();
