-- ============================================================================
-- fill_protocol.m : line fills between miss queue, fabric and fill writer
-- ============================================================================

-- Sixteen return beats are shrunk to BEATS. The lookup loop is reduced to
-- any legal choice of victim, so both replacement rules are covered.

const
  LINES         : 4;
  TAG_COUNT     : 5;
  BEATS         : 2;
  PENDING_LIMIT : 2;
  READ_DEPTH    : 3;

type
  Slot      : 0 .. LINES - 1;
  Tag       : scalarset(TAG_COUNT);
  Beat      : 0 .. BEATS - 1;
  LineState : enum { EMPTY, PENDING, RESIDENT };

  Line : record
    state : LineState;
    tag   : Tag;
    pins  : 0 .. READ_DEPTH;
    data  : array [Beat] of Tag;
  end;

  Access : record
    tag  : Tag;
    slot : Slot;
  end;

  -- The beat's data is the tag of the line the fabric sends.
  ReturnBeat : record
    valid : boolean;
    data  : Tag;
    beat  : Beat;
  end;

var
  line        : array [Slot] of Line;
  pending     : 0 .. LINES;

  missQueue   : array [0 .. PENDING_LIMIT - 1] of Access;
  missCount   : 0 .. PENDING_LIMIT;

  fillSlot    : array [0 .. PENDING_LIMIT - 1] of Slot;
  fillCount   : 0 .. PENDING_LIMIT;
  fillBeat    : Beat;

  fabric      : array [0 .. PENDING_LIMIT - 1] of Tag;
  fabricCount : 0 .. PENDING_LIMIT;
  fabricBeat  : Beat;
  response    : ReturnBeat;

  readQueue   : array [0 .. READ_DEPTH - 1] of Access;
  readCount   : 0 .. READ_DEPTH;
  readBeat    : Beat;

-- ============================================================================
-- Helpers
-- ============================================================================

function cached(tag : Tag) : boolean;
begin
  for s : Slot do
    if line[s].state != EMPTY & line[s].tag = tag then
      return true;
    end;
  end;
  return false;
end;

function owed(tag : Tag) : boolean;
begin
  for i := 0 to PENDING_LIMIT - 1 do
    if i < fabricCount & fabric[i] = tag then
      return true;
    end;
  end;
  return false;
end;

function pendingLines() : 0 .. LINES;
var
  count : 0 .. LINES;
begin
  count := 0;
  for s : Slot do
    if line[s].state = PENDING then
      count := count + 1;
    end;
  end;
  return count;
end;

function fillsOf(slot : Slot) : 0 .. 2 * PENDING_LIMIT;
var
  count : 0 .. 2 * PENDING_LIMIT;
begin
  count := 0;
  for i := 0 to PENDING_LIMIT - 1 do
    if i < missCount & missQueue[i].slot = slot then
      count := count + 1;
    end;
  end;
  for i := 0 to PENDING_LIMIT - 1 do
    if i < fillCount & fillSlot[i] = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

function readsOf(slot : Slot) : 0 .. READ_DEPTH;
var
  count : 0 .. READ_DEPTH;
begin
  count := 0;
  for i := 0 to READ_DEPTH - 1 do
    if i < readCount & readQueue[i].slot = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure PushRead(tag : Tag; slot : Slot);
begin
  readQueue[readCount].tag  := tag;
  readQueue[readCount].slot := slot;
  readCount := readCount + 1;
  line[slot].pins := line[slot].pins + 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s : Slot do
    line[s].state := EMPTY;
    line[s].pins  := 0;
    undefine line[s].tag;
    undefine line[s].data;
  end;
  pending := 0;
  undefine missQueue;
  missCount := 0;
  undefine fillSlot;
  fillCount := 0;
  fillBeat  := 0;
  undefine fabric;
  fabricCount := 0;
  fabricBeat  := 0;
  response.valid := false;
  undefine response.data;
  undefine response.beat;
  undefine readQueue;
  readCount := 0;
  readBeat  := 0;
end;

-- ============================================================================
-- Lookup
-- ============================================================================

ruleset tag : Tag do
  rule "hit"
    readCount < READ_DEPTH & cached(tag)
  ==>
  begin
    for s : Slot do
      if line[s].state != EMPTY & line[s].tag = tag then
        cover "hit on a pending line" line[s].state = PENDING;
        PushRead(tag, s);
      end;
    end;
  end;
end;

ruleset tag : Tag; slot : Slot do
  rule "miss"
    readCount < READ_DEPTH & !cached(tag) & pending < PENDING_LIMIT
    & line[slot].state != PENDING & line[slot].pins = 0
  ==>
  begin
    cover "resident line replaced" line[slot].state = RESIDENT;
    line[slot].state := PENDING;
    line[slot].tag   := tag;
    undefine line[slot].data;
    pending := pending + 1;

    assert missCount < PENDING_LIMIT "miss queue overflow";
    missQueue[missCount].tag  := tag;
    missQueue[missCount].slot := slot;
    missCount := missCount + 1;

    PushRead(tag, slot);
  end;
end;

-- ============================================================================
-- Fabric requests
-- ============================================================================

rule "request"
  missCount > 0
==>
var
  miss : Access;
begin
  miss := missQueue[0];
  for i := 1 to PENDING_LIMIT - 1 do
    if i < missCount then
      missQueue[i - 1] := missQueue[i];
    end;
  end;
  missCount := missCount - 1;
  undefine missQueue[missCount];

  assert line[miss.slot].state = PENDING & line[miss.slot].tag = miss.tag
    "request for a line that is not pending";
  assert !owed(miss.tag) "line requested while outstanding";
  assert fillCount < PENDING_LIMIT "more than PENDING_LIMIT lines outstanding";

  fillSlot[fillCount] := miss.slot;
  fillCount := fillCount + 1;
  cover "pending limit reached" fillCount = PENDING_LIMIT;
  fabric[fabricCount] := miss.tag;
  fabricCount := fabricCount + 1;
end;

-- ============================================================================
-- Fabric returns
-- ============================================================================

-- The fabric sends the oldest line it owes, one beat at a time, row 0 first.
rule "return beat"
  fabricCount > 0 & !response.valid
==>
begin
  response.valid := true;
  response.data  := fabric[0];
  response.beat  := fabricBeat;

  if fabricBeat = BEATS - 1 then
    fabricBeat := 0;
    for i := 1 to PENDING_LIMIT - 1 do
      if i < fabricCount then
        fabric[i - 1] := fabric[i];
      end;
    end;
    fabricCount := fabricCount - 1;
    undefine fabric[fabricCount];
  else
    fabricBeat := fabricBeat + 1;
  end;
end;

-- fabric_rsp_ready is always high, so the fill writer must take every beat.
rule "fill write"
  response.valid
==>
var
  slot : Slot;
begin
  assert fillCount > 0 "return beat with no line outstanding";
  slot := fillSlot[0];
  assert line[slot].state = PENDING "return beat for a line that is not pending";
  assert response.beat = fillBeat "return beat out of order";
  assert line[slot].tag = response.data "return beat for another line";

  line[slot].data[fillBeat] := response.data;
  response.valid := false;
  undefine response.data;
  undefine response.beat;

  if fillBeat = BEATS - 1 then
    fillBeat := 0;
    line[slot].state := RESIDENT;
    pending := pending - 1;
    for i := 1 to PENDING_LIMIT - 1 do
      if i < fillCount then
        fillSlot[i - 1] := fillSlot[i];
      end;
    end;
    fillCount := fillCount - 1;
    undefine fillSlot[fillCount];
  else
    fillBeat := fillBeat + 1;
  end;
end;

-- ============================================================================
-- Reads
-- ============================================================================

-- Jobs read in order, one row per step, and start only on a resident line.
rule "read row"
  readCount > 0 & (readBeat > 0 | line[readQueue[0].slot].state = RESIDENT)
==>
var
  head : Access;
begin
  head := readQueue[0];
  assert line[head.slot].state = RESIDENT "read of a line that is not resident";
  assert !isundefined(line[head.slot].data[readBeat])
    & line[head.slot].data[readBeat] = head.tag "read of another line's data";

  if readBeat = BEATS - 1 then
    readBeat := 0;
    line[head.slot].pins := line[head.slot].pins - 1;
    for i := 1 to READ_DEPTH - 1 do
      if i < readCount then
        readQueue[i - 1] := readQueue[i];
      end;
    end;
    readCount := readCount - 1;
    undefine readQueue[readCount];
  else
    readBeat := readBeat + 1;
  end;
end;

-- ============================================================================
-- Picture start
-- ============================================================================

rule "picture start"
  readCount = 0 & pending = 0 & exists s : Slot do line[s].state != EMPTY end
==>
begin
  cover "picture start" true;
  for s : Slot do
    line[s].state := EMPTY;
    undefine line[s].tag;
    undefine line[s].data;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line per tag"
  forall a : Slot do forall b : Slot do
    a = b | line[a].state = EMPTY | line[b].state = EMPTY
    | line[a].tag != line[b].tag
  end end;

invariant "pending count"
  pending = missCount + fillCount & pending = pendingLines();

invariant "one fill per line"
  forall s : Slot do fillsOf(s) <= 1 end;

invariant "pins count queued reads"
  forall s : Slot do line[s].pins = readsOf(s) end;

invariant "pinned lines keep their tag"
  forall i : 0 .. READ_DEPTH - 1 do
    i >= readCount
    | (line[readQueue[i].slot].state != EMPTY
       & line[readQueue[i].slot].tag = readQueue[i].tag)
  end;

liveness "fills and reads drain"
  readCount = 0 & pending = 0;
