-- ----------------------------------------------------------------------------
-- merge.m  Merge, grant and record stream, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PORTS   : 2;
  FRAMES  : 2;
  DEPTH   : 3;
  MARGIN  : 1;
  WORDS   : 3;

  -- pick register high in cycle e, stream from cycle e + 3
  LATENCY : 3;
  AHEAD   : LATENCY + WORDS;

  CAP     : MARGIN + 1;
  HOLDERS : PORTS * DEPTH + 2;
  TMAX    : (HOLDERS - 1) * CAP + 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  Port     : 0..PORTS-1;
  Position : 0..DEPTH-1;
  FrameId  : 0..FRAMES-1;
  Issued   : 0..FRAMES;
  Time     : 0..TMAX;
  Words    : 1..WORDS;
  Tail     : 0..AHEAD;
  BusSlot  : 0..AHEAD;
  Holder   : 0..HOLDERS-1;
  Count    : 0..HOLDERS;
  TimeList : array [Holder] of Time;

  FrameState : enum { Unborn, Queued, Streaming, Gone };
  PickKind   : enum { Idle, Grant, Pop };

  -- fifo position 0 is the head register, 1 the next register
  Entry : record
    valid   : boolean;
    stamp   : Time;
    done    : boolean;
    discard : boolean;
    words   : Words;
    frame   : FrameId;
  end;

  Word : record
    busy  : boolean;
    port  : Port;
    frame : FrameId;
    first : boolean;
    last  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  fifo       : array [Port] of array [Position] of Entry;
  issued     : array [Port] of Issued;
  status     : array [Port] of array [FrameId] of FrameState;
  pick       : PickKind;
  pick_port  : Port;
  pick_frame : FrameId;
  tail       : Tail;
  bus        : array [BusSlot] of Word;
  expect     : 0..LATENCY;
  last_valid : boolean;
  last_stamp : Time;
  last_port  : Port;
  now        : Time;

-- ============================================================================
-- Time compression
-- ============================================================================

procedure AddValue(var values : TimeList; var count : Count; x : Time);
var
  i : Count;
  j : Count;
begin
  i := 0;
  while i < count & values[i] < x do
    i := i + 1;
  end;
  if i = count | values[i] != x then
    j := count;
    while j > i do
      values[j] := values[j - 1];
      j := j - 1;
    end;
    values[i] := x;
    count := count + 1;
  end;
end;

function MapValue(values : TimeList; mapped : TimeList; count : Count; x : Time) : Time;
begin
  for k : Holder do
    if k < count & values[k] = x then
      return mapped[k];
    end;
  end;
  error "time value not collected";
  return 0;
end;

procedure Normalize();
var
  values : TimeList;
  mapped : TimeList;
  count  : Count;
  gap    : Time;
begin
  -- collect distinct values in order
  count := 0;
  AddValue(values, count, now);
  for p : Port do
    for i : Position do
      if fifo[p][i].valid then
        AddValue(values, count, fifo[p][i].stamp);
      end;
    end;
  end;
  if last_valid then
    AddValue(values, count, last_stamp);
  end;

  -- clamp gaps
  mapped[0] := 0;
  for k : Holder do
    if k > 0 & k < count then
      gap := values[k] - values[k - 1];
      if gap > CAP then
        gap := CAP;
      end;
      mapped[k] := mapped[k - 1] + gap;
    end;
  end;

  -- remap every holder
  now := MapValue(values, mapped, count, now);
  for p : Port do
    for i : Position do
      if fifo[p][i].valid then
        fifo[p][i].stamp := MapValue(values, mapped, count, fifo[p][i].stamp);
      end;
    end;
  end;
  if last_valid then
    last_stamp := MapValue(values, mapped, count, last_stamp);
  end;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearEntry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearWord(var w : Word);
begin
  undefine w;
  w.busy := false;
end;

function Older(a : Time; pa : Port; b : Time; pb : Port) : boolean;
begin
  return a < b | (a = b & pa < pb);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : Port do
    for i : Position do
      ClearEntry(fifo[p][i]);
    end;
    issued[p] := 0;
    for f : FrameId do
      status[p][f] := Unborn;
    end;
  end;
  for b : BusSlot do
    ClearWord(bus[b]);
  end;
  pick := Idle;
  undefine pick_port;
  undefine pick_frame;
  tail := 0;
  expect := 0;
  last_valid := false;
  undefine last_stamp;
  undefine last_port;
  now := 0;
end;

-- ============================================================================
-- One core clock edge
-- ============================================================================

-- finish codes: 0 none, 1 discard marker, 2 to WORDS + 1 record of finish - 1 words
ruleset arrive0 : boolean; finish0 : 0..WORDS + 1;
        arrive1 : boolean; finish1 : 0..WORDS + 1 do
rule "edge"
  forall p : Port do
    ((p = 0 ? arrive0 : arrive1) ->
       issued[p] < FRAMES & !fifo[p][DEPTH - 1].valid &
       !exists i : Position do fifo[p][i].valid & !fifo[p][i].done endexists) &
    ((p = 0 ? finish0 : finish1) > 0 ->
       exists i : Position do fifo[p][i].valid & !fifo[p][i].done endexists)
  endforall
==>
var
  arrive    : boolean;
  finish    : 0..WORDS + 1;
  winner    : Port;
  found     : boolean;
  head      : Entry;
  ready     : boolean;
  next_pick : PickKind;
  new_tail  : Tail;
  slot      : BusSlot;
  chosen    : FrameId;
  placed    : boolean;
begin
  -- merge decision from the head registers of this cycle
  found := false;
  for p : Port do
    if fifo[p][0].valid then
      if !found then
        winner := p;
        found := true;
      elsif Older(fifo[p][0].stamp, p, fifo[winner][0].stamp, winner) then
        winner := p;
      end;
    end;
  end;

  ready := false;
  if found then
    head := fifo[winner][0];
    chosen := head.frame;
    ready := head.done &
             (forall q : Port do
                fifo[q][0].valid | now - head.stamp > MARGIN
              endforall);
  end;

  next_pick := Idle;
  new_tail := (tail > 0 ? tail - 1 : 0);
  if ready & pick = Idle then
    if head.discard then
      next_pick := Pop;
    elsif tail <= LATENCY then
      next_pick := Grant;
      new_tail := LATENCY + head.words - 1;
      assert status[winner][head.frame] = Queued "record granted twice";
      assert !last_valid | Older(last_stamp, last_port, head.stamp, winner)
             "record out of stamp order";
      last_valid := true;
      last_stamp := head.stamp;
      last_port  := winner;
    end;
  end;

  -- gap check: a ready record when the stream ends in three cycles
  if expect = 1 then
    assert bus[1].busy & bus[1].first "gap after a stream of two words or more";
  end;
  if expect > 0 then
    expect := expect - 1;
  end;
  if ready & pick = Idle & !head.discard & tail = LATENCY then
    expect := LATENCY;
  end;

  -- stream bus advances
  if bus[0].busy & bus[0].last then
    status[bus[0].port][bus[0].frame] := Gone;
  end;
  for b : BusSlot do
    if b < AHEAD then
      bus[b] := bus[b + 1];
    end;
  end;
  ClearWord(bus[AHEAD]);

  -- partitions sample the pick register of this cycle
  if pick != Idle then
    head := fifo[pick_port][0];
    assert head.valid & head.done & head.frame = pick_frame "head changed under the pick";
    if pick = Grant then
      assert !head.discard "grant of a discard marker";
      status[pick_port][pick_frame] := Streaming;
      for k : Words do
        if k <= head.words then
          slot := k + 1;
          assert !bus[slot].busy "two streams overlap";
          bus[slot].busy  := true;
          bus[slot].port  := pick_port;
          bus[slot].frame := pick_frame;
          bus[slot].first := (k = 1);
          bus[slot].last  := (k = head.words);
        end;
      end;
    else
      assert head.discard "pop of a record";
      status[pick_port][pick_frame] := Gone;
    end;
    for i : Position do
      if i < DEPTH - 1 then
        fifo[pick_port][i] := fifo[pick_port][i + 1];
      end;
    end;
    ClearEntry(fifo[pick_port][DEPTH - 1]);
  end;

  -- completion and arrival from the receive side
  for p : Port do
    arrive := (p = 0 ? arrive0 : arrive1);
    finish := (p = 0 ? finish0 : finish1);
    if finish > 0 then
      for i : Position do
        if fifo[p][i].valid & !fifo[p][i].done then
          fifo[p][i].done    := true;
          fifo[p][i].discard := (finish = 1);
          if finish > 1 then
            fifo[p][i].words := finish - 1;
          end;
        end;
      end;
    end;
    if arrive then
      placed := false;
      for i : Position do
        if !placed & !fifo[p][i].valid then
          placed := true;
          fifo[p][i].valid := true;
          fifo[p][i].stamp := now;
          fifo[p][i].done  := false;
          fifo[p][i].frame := issued[p];
        end;
      end;
      status[p][issued[p]] := Queued;
      issued[p] := issued[p] + 1;
    end;
  end;

  -- pick register
  pick := next_pick;
  if next_pick = Idle then
    undefine pick_port;
    undefine pick_frame;
  else
    pick_port  := winner;
    pick_frame := chosen;
  end;
  tail := new_tail;

  now := now + 1;
  Normalize();
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every queued frame holds an entry"
  forall p : Port do
    forall f : FrameId do
      status[p][f] != Queued |
      exists i : Position do fifo[p][i].valid & fifo[p][i].frame = f endexists
    endforall
  endforall;

invariant "one word on the bus per cycle"
  forall b : BusSlot do
    !bus[b].busy | status[bus[b].port][bus[b].frame] = Streaming
  endforall;

liveness "every frame leaves"
  forall p : Port do
    forall f : FrameId do
      status[p][f] = Unborn | status[p][f] = Gone
    endforall
  endforall;
