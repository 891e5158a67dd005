-- ----------------------------------------------------------------------------
-- release.m  Release protocol of two ports, as messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PORTS     : 2;
  FRAMES    : 2;
  DEPTH     : 2;
  DELAY     : 0;
  MARGIN    : 1;
  EVENTS    : 1;
  DISTURBED : 0;

  -- Gaps between stamps are clamped to CAP after every step. Every comparison
  -- that the protocol makes survives the clamp because DELAY < CAP.
  CAP       : MARGIN + 1;
  HOLDERS   : PORTS * DEPTH + 2;
  TMAX      : (HOLDERS - 1) * CAP + 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  Port    : 0..PORTS-1;
  Slot    : 0..DEPTH-1;
  Pointer : 0..FRAMES;
  FrameId : 0..FRAMES-1;
  Time    : 0..TMAX;
  Budget  : 0..EVENTS;
  Holder  : 0..HOLDERS-1;
  Count   : 0..HOLDERS;
  TimeList : array [Holder] of Time;

  FrameState : enum { Unborn, Receiving, Kept, Marker, Streaming, Gone };

  Entry : record
    stamp   : Time;
    done    : boolean;
    discard : boolean;
    frame   : FrameId;
  end;

  Receive : record
    running  : boolean;
    in_reset : boolean;
    framing  : boolean;
    frame    : FrameId;
    enable   : boolean;
    active   : boolean;
    flush    : boolean;
    flushed  : boolean;
    alloc    : Pointer;
    complete : Pointer;
  end;

  Core : record
    enable     : boolean;
    request    : boolean;
    settling   : boolean;
    active     : boolean;
    lost       : boolean;
    flush      : boolean;
    flushed    : boolean;
    reset_seen : boolean;
    release    : boolean;
    alloc      : Pointer;
    complete   : Pointer;
    pop        : Pointer;
    queue      : array [Slot] of Entry;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  rx           : array [Port] of Receive;
  core         : array [Port] of Core;
  issued       : array [Port] of Pointer;
  status       : array [Port] of array [FrameId] of FrameState;
  now          : Time;
  events       : Budget;
  streaming    : boolean;
  stream_port  : Port;
  stream_frame : FrameId;
  last_valid   : boolean;
  last_stamp   : Time;
  last_port    : Port;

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
    for s : Slot do
      if !isundefined(core[p].queue[s].stamp) then
        AddValue(values, count, core[p].queue[s].stamp);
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
    for s : Slot do
      if !isundefined(core[p].queue[s].stamp) then
        core[p].queue[s].stamp := MapValue(values, mapped, count, core[p].queue[s].stamp);
      end;
    end;
  end;
  if last_valid then
    last_stamp := MapValue(values, mapped, count, last_stamp);
  end;
end;

-- ============================================================================
-- Queue view of the core side
-- ============================================================================

function HeadSlot(p : Port) : Slot;
begin
  return core[p].pop % DEPTH;
end;

function Visible(p : Port) : boolean;
begin
  return core[p].pop < core[p].alloc;
end;

function HeadDone(p : Port) : boolean;
begin
  return core[p].pop < core[p].complete;
end;

function Live(p : Port) : boolean;
begin
  return !core[p].reset_seen & !core[p].lost & (core[p].request | core[p].active);
end;

function Candidate(p : Port) : boolean;
begin
  return Visible(p) & !core[p].reset_seen & (Live(p) | HeadDone(p));
end;

function Older(a : Time; pa : Port; b : Time; pb : Port) : boolean;
begin
  return a < b | (a = b & pa < pb);
end;

function Drained(p : Port) : boolean;
begin
  return core[p].alloc = rx[p].alloc & core[p].complete = rx[p].complete;
end;

-- An allocate pointer reaches the core side at most DELAY ticks after the
-- stamp, so time cannot pass an entry that is still in flight.
function InFlightYoung(p : Port) : boolean;
var
  k : Pointer;
begin
  k := core[p].alloc;
  while k < rx[p].alloc do
    if now + 1 - core[p].queue[k % DEPTH].stamp > DELAY then
      return false;
    end;
    k := k + 1;
  end;
  return true;
end;

-- Discard every entry of port p that the core has not popped.
procedure EmptyQueue(p : Port);
var
  k : Pointer;
begin
  k := core[p].pop;
  while k < rx[p].alloc do
    status[p][core[p].queue[k % DEPTH].frame] := Gone;
    k := k + 1;
  end;
  undefine core[p].queue;
  rx[p].alloc    := 0;
  rx[p].complete := 0;
  core[p].alloc    := 0;
  core[p].complete := 0;
  core[p].pop      := 0;
  rx[p].framing := false;
  undefine rx[p].frame;
end;

procedure PopHead(p : Port);
begin
  undefine core[p].queue[HeadSlot(p)];
  core[p].pop := core[p].pop + 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine rx;
  undefine core;
  for p : Port do
    rx[p].running  := true;
    rx[p].in_reset := false;
    rx[p].framing  := false;
    rx[p].enable   := true;
    rx[p].active   := true;
    rx[p].flush    := false;
    rx[p].flushed  := false;
    rx[p].alloc    := 0;
    rx[p].complete := 0;
    core[p].enable     := true;
    core[p].request    := true;
    core[p].settling   := false;
    core[p].active     := true;
    core[p].lost       := false;
    core[p].flush      := false;
    core[p].flushed    := false;
    core[p].reset_seen := false;
    core[p].release    := false;
    core[p].alloc      := 0;
    core[p].complete   := 0;
    core[p].pop        := 0;
    issued[p] := 0;
    for f : FrameId do
      status[p][f] := Unborn;
    end;
  end;
  now := 0;
  events := EVENTS;
  streaming := false;
  undefine stream_port;
  undefine stream_frame;
  last_valid := false;
  undefine last_stamp;
  undefine last_port;
end;

-- ============================================================================
-- Receive side
-- ============================================================================

ruleset p : Port do

  rule "frame start"
    rx[p].running & !rx[p].in_reset & rx[p].enable &
    !rx[p].flush & !rx[p].flushed & !rx[p].framing & issued[p] < FRAMES
  ==>
  var
    f : FrameId;
  begin
    f := issued[p];
    issued[p] := issued[p] + 1;
    core[p].queue[rx[p].alloc % DEPTH].stamp := now;
    core[p].queue[rx[p].alloc % DEPTH].done  := false;
    core[p].queue[rx[p].alloc % DEPTH].frame := f;
    rx[p].alloc := rx[p].alloc + 1;
    rx[p].framing := true;
    rx[p].frame := f;
    status[p][f] := Receiving;
  end;

  ruleset record_kept : boolean do
    rule "frame end"
      rx[p].running & !rx[p].in_reset & rx[p].framing &
      (!record_kept | (rx[p].enable & !rx[p].flush))
    ==>
    var
      s : Slot;
    begin
      s := rx[p].complete % DEPTH;
      assert core[p].queue[s].frame = rx[p].frame "completing a foreign entry";
      core[p].queue[s].done    := true;
      core[p].queue[s].discard := !record_kept;
      rx[p].complete := rx[p].complete + 1;
      status[p][rx[p].frame] := (record_kept ? Kept : Marker);
      rx[p].framing := false;
      undefine rx[p].frame;
      if !rx[p].enable then
        rx[p].active := false;
      end;
    end;
  end;

  rule "enable synchronized"
    rx[p].running & !rx[p].in_reset & !core[p].settling &
    rx[p].enable != core[p].request
  ==>
  begin
    rx[p].enable := core[p].request;
    if rx[p].enable | !rx[p].framing then
      rx[p].active := rx[p].enable;
    end;
  end;

  rule "flush request synchronized"
    rx[p].running & !rx[p].in_reset & !core[p].settling &
    rx[p].flush != core[p].flush
  ==>
  begin
    rx[p].flush := core[p].flush;
  end;

  rule "flush acknowledged"
    rx[p].running & !rx[p].in_reset & rx[p].flush & !rx[p].flushed & !rx[p].framing
  ==>
  begin
    rx[p].flushed := true;
  end;

  rule "flush acknowledge withdrawn"
    rx[p].running & !rx[p].in_reset & !rx[p].flush & rx[p].flushed
  ==>
  begin
    rx[p].flushed := false;
  end;

  rule "receive reset released"
    rx[p].running & rx[p].in_reset & core[p].release & !core[p].settling
  ==>
  begin
    rx[p].in_reset := false;
    core[p].release := false;
  end;

end;

-- ============================================================================
-- Crossings towards the core side
-- ============================================================================

ruleset p : Port do

  rule "allocate pointer arrives"
    core[p].alloc < rx[p].alloc
  ==>
  begin
    core[p].alloc := core[p].alloc + 1;
  end;

  rule "complete pointer arrives"
    core[p].complete < rx[p].complete
  ==>
  var
    s : Slot;
  begin
    -- The complete pointer can overtake the allocate pointer of a short frame
    -- in the synchronizers. The core side takes it as an allocate as well.
    if core[p].alloc = core[p].complete then
      core[p].alloc := core[p].alloc + 1;
    end;

    -- An entry that completes while the clock is taken as lost was in
    -- progress at the loss or started before the flush request arrived. It
    -- becomes a discard marker here, because its receive side may not know.
    if core[p].lost then
      s := core[p].complete % DEPTH;
      core[p].queue[s].discard := true;
      status[p][core[p].queue[s].frame] := Marker;
    end;
    core[p].complete := core[p].complete + 1;
  end;

  -- A falling ACTIVE and a rising flush acknowledge must arrive behind the
  -- last pointer update that the receive side made before them.
  rule "active level arrives"
    core[p].active != rx[p].active & (rx[p].active | Drained(p))
  ==>
  begin
    core[p].active := rx[p].active;
  end;

  rule "flush acknowledge arrives"
    core[p].flushed != rx[p].flushed & (!rx[p].flushed | Drained(p))
  ==>
  begin
    if rx[p].flushed then
      assert core[p].flush "flush acknowledge without request";
      core[p].lost  := false;
      core[p].flush := false;
      core[p].settling := Live(p);
    end;
    core[p].flushed := rx[p].flushed;
  end;

  rule "receive reset seen"
    rx[p].in_reset & !core[p].reset_seen & !core[p].release
  ==>
  begin
    core[p].reset_seen := true;
  end;

end;

-- ============================================================================
-- Core side
-- ============================================================================

ruleset p : Port do

  -- A new ENABLE value goes to the receive side only after ACTIVE has
  -- followed the previous one, so that a quick 1-0 write cannot hide a
  -- receive side that has already started.
  rule "enable forwarded"
    core[p].request != core[p].enable & core[p].active = core[p].request &
    !core[p].reset_seen
  ==>
  var
    was_live : boolean;
  begin
    was_live := Live(p);
    core[p].request := core[p].enable;
    if !was_live & Live(p) then
      core[p].settling := true;
    end;
  end;

  -- Loss takes 16 core cycles without a receive toggle, longer than any
  -- pointer update needs to cross, so the pointers have arrived by then.
  rule "clock loss detected"
    !rx[p].running & !core[p].lost & !core[p].reset_seen & !core[p].flushed &
    Drained(p)
  ==>
  begin
    core[p].lost  := true;
    core[p].flush := true;
  end;

  -- The crossing is reset only after a granted record of this port has been
  -- streamed, because the stream still reads the port buffer.
  rule "crossing reset"
    core[p].reset_seen & !(streaming & stream_port = p)
  ==>
  begin
    EmptyQueue(p);
    rx[p].active    := false;
    rx[p].flush     := false;
    rx[p].flushed   := false;
    rx[p].enable    := false;
    core[p].active  := false;
    core[p].lost    := false;
    core[p].flush   := false;
    core[p].flushed := false;
    core[p].reset_seen := false;
    core[p].release    := true;
    core[p].settling   := Live(p);
    Normalize();
  end;

end;

-- ============================================================================
-- Merge
-- ============================================================================

rule "merge pick"
  !streaming & exists p : Port do Candidate(p) endexists
==>
var
  winner : Port;
  found  : boolean;
  stamp  : Time;
  entry  : Entry;
begin
  found := false;
  for p : Port do
    if Candidate(p) then
      if !found then
        winner := p;
        found := true;
      elsif Older(core[p].queue[HeadSlot(p)].stamp, p,
                  core[winner].queue[HeadSlot(winner)].stamp, winner) then
        winner := p;
      end;
    end;
  end;

  -- an incomplete winner is waited for
  if HeadDone(winner) then
    stamp := core[winner].queue[HeadSlot(winner)].stamp;

    -- margin over live ports with an empty queue
    if forall q : Port do
         Visible(q) | !Live(q) | now - stamp > MARGIN
       endforall then
      entry := core[winner].queue[HeadSlot(winner)];

      if entry.discard then
        status[winner][entry.frame] := Gone;
      elsif last_valid & stamp < last_stamp then
        error "record removed as stale";
      else
        assert status[winner][entry.frame] = Kept "record released twice";
        assert !last_valid | last_stamp < stamp |
               (last_stamp = stamp & last_port <= winner) "record out of stamp order";
        status[winner][entry.frame] := Streaming;
        streaming    := true;
        stream_port  := winner;
        stream_frame := entry.frame;
        last_valid := true;
        last_stamp := stamp;
        last_port  := winner;
      end;
      PopHead(winner);
      Normalize();
    end;
  end;
end;

rule "stream ends"
  streaming
==>
begin
  status[stream_port][stream_frame] := Gone;
  streaming := false;
  undefine stream_port;
  undefine stream_frame;
end;

-- ============================================================================
-- Time
-- ============================================================================

rule "tick"
  forall p : Port do InFlightYoung(p) endforall
==>
begin
  now := now + 1;
  for p : Port do
    core[p].settling := false;
  end;
  Normalize();
end;

-- ============================================================================
-- Environment
-- ============================================================================

-- Only port 0 is disturbed. It wins stamp ties, so a record of it that
-- reappears late shows as a tie released in the wrong order.
ruleset p : Port do

  rule "port disabled"
    p = DISTURBED & events > 0 & core[p].enable
  ==>
  begin
    events := events - 1;
    core[p].enable := false;
  end;

  rule "port enabled"
    p = DISTURBED & events > 0 & !core[p].enable
  ==>
  begin
    events := events - 1;
    core[p].enable := true;
  end;

  rule "receive clock stops"
    p = DISTURBED & events > 0 & rx[p].running
  ==>
  begin
    events := events - 1;
    rx[p].running := false;
  end;

  rule "receive clock restarts"
    !rx[p].running
  ==>
  begin
    rx[p].running := true;
  end;

  rule "receive reset"
    p = DISTURBED & events > 0 & !rx[p].in_reset
  ==>
  begin
    events := events - 1;
    rx[p].in_reset := true;
    rx[p].framing  := false;
    undefine rx[p].frame;
  end;

end;

rule "core reset"
  events > 0
==>
begin
  events := events - 1;
  if streaming then
    status[stream_port][stream_frame] := Gone;
  end;
  streaming := false;
  undefine stream_port;
  undefine stream_frame;
  for p : Port do
    EmptyQueue(p);
    rx[p].in_reset := false;
    rx[p].enable   := false;
    rx[p].active   := false;
    rx[p].flush    := false;
    rx[p].flushed  := false;
    core[p].enable     := false;
    core[p].request    := false;
    core[p].settling   := false;
    core[p].active     := false;
    core[p].lost       := false;
    core[p].flush      := false;
    core[p].flushed    := false;
    core[p].reset_seen := false;
    core[p].release    := false;
  end;
  last_valid := false;
  undefine last_stamp;
  undefine last_port;
  Normalize();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every queued frame holds an entry"
  forall p : Port do
    forall f : FrameId do
      !(status[p][f] = Receiving | status[p][f] = Kept | status[p][f] = Marker) |
      exists s : Slot do
        !isundefined(core[p].queue[s].frame) & core[p].queue[s].frame = f
      endexists
    endforall
  endforall;

liveness "complete entries drain"
  !streaming &
  forall p : Port do
    core[p].pop = core[p].complete & core[p].complete = rx[p].complete
  endforall;
