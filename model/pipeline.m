-- DDP slice pipeline

const
  WINDOW: 4;
  HOLES: 2;
  LONGEST: 2;
  LOAD_SLOTS: 5;

  -- Take the own read when the youngest entry of the flow was cancelled by a page
  -- error, instead of the older entry. Set true to see the stale read it causes.
  OWN_READ_AFTER_CANCEL: false;

  -- Keep the last two merges however old, instead of the merges of the last two
  -- slots. Set true to see a list from before a load forwarded past it.
  FORWARD_LAST_TWO_MERGES: false;

type
  Flow: scalarset(2);
  Offset: 0..WINDOW - 1;
  Point: 0..WINDOW;
  Length: 1..LONGEST;
  SlotIndex: 0..HOLES - 1;
  Code: 0..5;
  Bitmap: array [Offset] of boolean;

  Slot: record
    valid: boolean;
    first: Offset;
    last: Offset;
  end;

  List: record
    next: Point;
    slot: array [SlotIndex] of Slot;
  end;

  -- A word stored with a double error keeps its list, so that the checker can
  -- still tell a stale copy from the current one.
  Word: record
    list: List;
    bad: boolean;
  end;

  Entry: record
    valid: boolean;
    cancelled: boolean;
    flow: Flow;
    list: List;
    errorBit: boolean;
  end;

  Segment: record
    valid: boolean;
    flow: Flow;
    first: Offset;
    length: Length;
    resident: boolean;
    errorBit: boolean;
    read: Word;
    code: Code;
    result: List;
  end;

var
  -- slice state
  armed: boolean;
  resident: array [Flow] of boolean;
  errorBit: array [Flow] of boolean;
  intervals: array [Flow] of Word;

  -- pipeline, one register per slot: S1 and S2, S3 and S4, S5 and write
  readStage: Segment;
  mergeStage: Segment;
  writeStage: Segment;

  -- forwarding, merges two and four cycles back
  newer: Entry;
  older: Entry;

  loading: record
    valid: boolean;
    flow: Flow;
    slots: 1..LOAD_SLOTS;
  end;

  -- reference, segments applied in order
  expected: array [Flow] of record
    received: Bitmap;
    resident: boolean;
    errorBit: boolean;
  end;

-- interval list

function Empty(): List;
var
  list: List;
begin
  list.next := 0;
  for i: SlotIndex do
    list.slot[i].valid := false;
  end;
  return list;
end;

function Covered(list: List): Bitmap;
var
  bits: Bitmap;
begin
  for o: Offset do
    bits[o] := o < list.next;
    for i: SlotIndex do
      if list.slot[i].valid then
        if list.slot[i].first <= o & o <= list.slot[i].last then
          bits[o] := true;
        end;
      end;
    end;
  end;
  return bits;
end;

function WellFormed(list: List): boolean;
begin
  for i: SlotIndex do
    if list.slot[i].valid then
      if list.slot[i].first <= list.next | list.slot[i].first > list.slot[i].last then
        return false;
      end;
      for j: SlotIndex do
        if j != i & list.slot[j].valid then
          if !(list.slot[i].last + 1 < list.slot[j].first | list.slot[j].last + 1 < list.slot[i].first) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- checks and merge of a placed segment, as the slice does them

function Overlaps(list: List; first: Offset): boolean;
begin
  if first < list.next then
    return true;
  end;
  for i: SlotIndex do
    if list.slot[i].valid then
      if list.slot[i].first <= first & first <= list.slot[i].last then
        return true;
      end;
    end;
  end;
  return false;
end;

function Full(list: List; first: Offset; last: Offset): boolean;
begin
  if first = list.next then
    return false;
  end;
  for i: SlotIndex do
    if !list.slot[i].valid then
      return false;
    end;
    if list.slot[i].first <= last + 1 & list.slot[i].last + 1 >= first then
      return false;
    end;
  end;
  return true;
end;

function Merge(list: List; first: Offset; last: Offset): List;
var
  result: List;
  low: Offset;
  high: Offset;
  target: 0..HOLES;
begin
  result := list;

  -- extend rcv_nxt and free what it covers
  if first = list.next then
    result.next := last + 1;
    for i: SlotIndex do
      if list.slot[i].valid then
        if list.slot[i].first <= last + 1 & last + 1 <= list.slot[i].last + 1 then
          result.next := list.slot[i].last + 1;
        end;
        if list.slot[i].first <= last + 1 then
          undefine result.slot[i];
          result.slot[i].valid := false;
        end;
      end;
    end;
    return result;
  end;

  -- join touching slots into the lowest of them
  low := first;
  high := last;
  target := HOLES;
  for i: SlotIndex do
    if list.slot[i].valid then
      if list.slot[i].first <= last + 1 & list.slot[i].last + 1 >= first then
        if list.slot[i].first < low then
          low := list.slot[i].first;
        end;
        if list.slot[i].last > high then
          high := list.slot[i].last;
        end;
        if target = HOLES then
          target := i;
        else
          undefine result.slot[i];
          result.slot[i].valid := false;
        end;
        cover "two slots joined" target != i | HOLES = 1;
      end;
    end;
  end;

  -- otherwise take the lowest free slot
  if target = HOLES then
    for i: SlotIndex do
      if target = HOLES & !list.slot[i].valid then
        target := i;
      end;
    end;
  end;
  assert target < HOLES "merge without a slot";

  result.slot[target].valid := true;
  result.slot[target].first := low;
  result.slot[target].last := high;
  return result;
end;

-- reference outcome from the bitmap

function InOrderPoint(bits: Bitmap): Point;
begin
  for o: Offset do
    if !bits[o] then
      return o;
    end;
  end;
  return WINDOW;
end;

function Added(bits: Bitmap; first: Offset; length: Length): Bitmap;
var
  result: Bitmap;
begin
  result := bits;
  for o: Offset do
    if first <= o & o < first + length then
      result[o] := true;
    end;
  end;
  return result;
end;

function ExpectedCode(flow: Flow; first: Offset; length: Length; bad: boolean): Code;
var
  bits: Bitmap;
  point: Point;
  runs: 0..WINDOW;
begin
  if !expected[flow].resident then
    return 1;
  end;
  if expected[flow].errorBit | bad then
    return 5;
  end;
  if first + length > WINDOW then
    return 2;
  end;
  point := InOrderPoint(expected[flow].received);
  if first < point | expected[flow].received[first] then
    return 3;
  end;

  -- count the intervals above rcv_nxt after the segment is added
  bits := Added(expected[flow].received, first, length);
  point := InOrderPoint(bits);
  runs := 0;
  for o: Offset do
    if o > point & bits[o] & !bits[o - 1] then
      runs := runs + 1;
    end;
  end;
  if runs > HOLES then
    return 4;
  end;
  return 0;
end;

-- pipeline steps

procedure Vacate(var segment: Segment);
begin
  undefine segment;
  segment.valid := false;
end;

procedure PageCheck(pageError: boolean);
begin
  if writeStage.valid then
    alias segment: writeStage do

      -- cancel the write-back, the forwarding entry and the update
      if segment.code = 0 & pageError then
        assert newer.valid & newer.flow = segment.flow "cancelled segment has no entry";
        segment.code := 5;
        undefine segment.result;
        undefine newer.list;
        undefine newer.errorBit;
        newer.valid := false;
        newer.cancelled := true;
      end;

      -- apply the segment to the reference
      if segment.code = 0 then
        expected[segment.flow].received := Added(expected[segment.flow].received, segment.first, segment.length);
      end;
      if segment.code = 5 & !pageError then
        expected[segment.flow].errorBit := true;
      end;
    end;
  end;
end;

procedure ReadStep(flow: Flow; first: Offset; length: Length);
begin
  readStage.valid := true;
  readStage.flow := flow;
  readStage.first := first;
  readStage.length := length;
  readStage.resident := resident[flow];
  readStage.errorBit := errorBit[flow];
  readStage.read := intervals[flow];
end;

procedure MergeStep();
var
  input: List;
  bad: boolean;
  forwarded: boolean;
  code: Code;
  last: Point;
  entry: Entry;
begin
  undefine entry;
  entry.valid := false;
  entry.cancelled := false;

  if mergeStage.valid then
    alias segment: mergeStage do

      -- choose the youngest copy of the flow's list
      if newer.valid & newer.flow = segment.flow then
        input := newer.list;
        bad := newer.errorBit;
        forwarded := true;
        cover "forwarded from two cycles back" true;
      elsif OWN_READ_AFTER_CANCEL & newer.cancelled & newer.flow = segment.flow then
        input := segment.read.list;
        bad := segment.read.bad;
        forwarded := false;
      elsif older.valid & older.flow = segment.flow then
        input := older.list;
        bad := older.errorBit;
        forwarded := true;
        cover "forwarded from four cycles back" true;
        cover "cancelled entry skipped for the older one" newer.cancelled & newer.flow = segment.flow;
      else
        input := segment.read.list;
        bad := segment.read.bad;
        forwarded := false;
        cover "own read after a cancelled entry" newer.cancelled & newer.flow = segment.flow;
      end;
      cover "bad read overtaken by a forwarded list" segment.read.bad & !bad & segment.resident;

      -- compare the list with the in-order result
      if segment.resident then
        assert Covered(input) = expected[segment.flow].received "stale interval list used";
        assert WellFormed(input) "interval list malformed";
      end;

      -- exception checks in priority order
      last := segment.first + segment.length - 1;
      if !segment.resident then
        code := 1;
      elsif segment.errorBit | bad then
        code := 5;
      elsif segment.first + segment.length > WINDOW then
        code := 2;
      elsif Overlaps(input, segment.first) then
        code := 3;
      elsif Full(input, segment.first, last) then
        code := 4;
      else
        code := 0;
      end;
      assert code = ExpectedCode(segment.flow, segment.first, segment.length, bad) "exception code differs from the in-order result";
      cover "not resident" code = 1;
      cover "out of window" code = 2;
      cover "overlap" code = 3;
      cover "interval list full" code = 4 | WINDOW < 2 * HOLES + 2;
      cover "error bit carried by a forwarded entry" code = 5 & forwarded & bad & !segment.errorBit;
      cover "error from the flop" code = 5 & segment.errorBit;

      -- merge
      segment.code := code;
      if code = 0 then
        segment.result := Merge(input, segment.first, last);
        assert WellFormed(segment.result) "merge result malformed";
        assert Covered(segment.result) = Added(expected[segment.flow].received, segment.first, segment.length)
          "merge result differs from the in-order result";
      end;
      if code = 5 then
        errorBit[segment.flow] := true;
      end;

      entry.valid := true;
      entry.flow := segment.flow;
      if code = 0 then
        entry.list := segment.result;
      else
        entry.list := input;
      end;
      entry.errorBit := code = 5;
      undefine segment.read;
      undefine segment.resident;
      undefine segment.errorBit;
    end;
  end;

  if entry.valid | !FORWARD_LAST_TWO_MERGES then
    older := newer;
    newer := entry;
  end;
end;

procedure WriteStep(corrupt: boolean);
begin
  if writeStage.valid then
    if writeStage.code = 0 then
      assert Covered(writeStage.result) = expected[writeStage.flow].received "stale interval write-back";
      intervals[writeStage.flow].list := writeStage.result;
      intervals[writeStage.flow].bad := corrupt;
    end;
  end;
end;

function Writes(): boolean;
begin
  if writeStage.valid then
    if writeStage.code = 0 then
      return true;
    end;
  end;
  return loading.valid & loading.slots = 1;
end;

function Placed(): boolean;
begin
  if writeStage.valid then
    return writeStage.code = 0;
  end;
  return false;
end;

-- A context request also waits for the last write-back, or an evict in that slot
-- reads the list from before it.
function Drained(): boolean;
begin
  return !mergeStage.valid & !writeStage.valid & !loading.valid;
end;

startstate "both flows resident and empty"
begin
  armed := true;
  for flow: Flow do
    resident[flow] := true;
    errorBit[flow] := false;
    intervals[flow].list := Empty();
    intervals[flow].bad := false;
    for o: Offset do
      expected[flow].received[o] := false;
    end;
    expected[flow].resident := true;
    expected[flow].errorBit := false;
  end;
  Vacate(readStage);
  Vacate(mergeStage);
  Vacate(writeStage);
  undefine newer;
  newer.valid := false;
  newer.cancelled := false;
  undefine older;
  older.valid := false;
  older.cancelled := false;
  undefine loading;
  loading.valid := false;
end;

-- slot cycle 1: S2, S4 merge, write

procedure WriteCycle(corrupt: boolean);
begin
  if corrupt then
    armed := false;
  end;

  MergeStep();
  WriteStep(corrupt);

  -- finish a load with its empty list
  if loading.valid then
    if loading.slots = 1 then
      intervals[loading.flow].list := Empty();
      intervals[loading.flow].bad := corrupt;
      resident[loading.flow] := true;
      errorBit[loading.flow] := false;
      for o: Offset do
        expected[loading.flow].received[o] := false;
      end;
      expected[loading.flow].resident := true;
      expected[loading.flow].errorBit := false;
      undefine loading;
      loading.valid := false;
    else
      loading.slots := loading.slots - 1;
    end;
  end;

  writeStage := mergeStage;
  mergeStage := readStage;
  Vacate(readStage);
end;

-- one slot: cycle 0 (S1 read, S3, S5 page check), then cycle 1

-- Requests arrive only at the start of a slot, so both cycles run in one rule and
-- the state is kept at slot boundaries.

ruleset pageError: boolean; corrupt: boolean do
  rule "no request"
    (pageError -> Placed()) & (corrupt -> armed & Writes() & !pageError)
  ==>
  begin
    PageCheck(pageError);
    WriteCycle(corrupt);
  end;
end;

ruleset flow: Flow; first: Offset; length: Length; pageError: boolean; corrupt: boolean do
  rule "segment"
    !loading.valid & (pageError -> Placed()) & (corrupt -> armed & Writes() & !pageError)
  ==>
  begin
    PageCheck(pageError);
    ReadStep(flow, first, length);
    WriteCycle(corrupt);
  end;
end;

ruleset flow: Flow do
  rule "evict"
    Drained()
  ==>
  begin
    assert errorBit[flow] = expected[flow].errorBit "error flop lags after the drain";
    assert resident[flow] = expected[flow].resident "residency lags after the drain";
    if resident[flow] then
      assert Covered(intervals[flow].list) = expected[flow].received "evict reads a stale list";
      assert intervals[flow].list.next = InOrderPoint(expected[flow].received) "evict answers a wrong rcv_nxt";
    end;
    cover "evict answers status 2" resident[flow] & (errorBit[flow] | intervals[flow].bad);

    resident[flow] := false;
    errorBit[flow] := false;
    expected[flow].resident := false;
    expected[flow].errorBit := false;
    WriteCycle(false);
  end;

  rule "load"
    Drained()
  ==>
  begin
    loading.valid := true;
    loading.flow := flow;
    loading.slots := LOAD_SLOTS;
    WriteCycle(false);
  end;
end;
