-- ============================================================================
-- lookup_pipeline.m : fetch unit lookup loop, cycle by cycle
-- ============================================================================

-- One rule firing is one clock edge. Every decision reads the registered
-- state, and all updates land together at the end of the cycle.

const
  LINES          : 3;
  CANDIDATES     : 2;
  PENDING_LIMIT  : 2;
  GROUP_SIZE     : 2;
  TAG_COUNT      : 4;
  QUEUE_DEPTH    : 2;
  READ_DEPTH     : 2;
  BEATS          : 2;
  SEGMENTS       : 2;
  SEQUENCES      : 8;
  MAX_PINS       : 3;

  -- The miss queue and fill record are deeper than the pending limit, so
  -- that a missing stall shows at the fabric rather than as an overflow.
  MISS_DEPTH     : 3;

  -- Replacement rule (0 base revision, 1 stepping B) and stalls. Stepping B
  -- ranks the survivors of the candidates (RANK_SELECT 1) or ranks the lines
  -- that the group does not hit (RANK_SELECT 2), which is its restated form.
  -- HIT_FILTER 0 takes only the first member's hit out of the restated form.
  STEPPING_B     : 0;
  RANK_SELECT    : 1;
  SURVIVOR_STALL : 1;
  PENDING_STALL  : 1;
  HIT_FILTER     : 1;

type
  Slot      : 0 .. LINES - 1;
  Tag       : scalarset(TAG_COUNT);
  Beat      : 0 .. BEATS - 1;
  Segment   : 0 .. SEGMENTS - 1;
  Sequence  : 0 .. SEQUENCES - 1;
  Member    : 0 .. GROUP_SIZE - 1;
  Rank      : 0 .. CANDIDATES - 1;
  LineState : enum { EMPTY, PENDING, RESIDENT };

  Line : record
    state : LineState;
    tag   : Tag;
    pins  : 0 .. MAX_PINS;
    data  : array [Beat] of Tag;
  end;

  Group : record
    size : 0 .. GROUP_SIZE;
    tag  : array [Member] of Tag;
  end;

  Waiting : record
    valid    : boolean;
    sequence : Sequence;
  end;

  Lookup : record
    valid    : boolean;
    sequence : Sequence;
    group    : Group;
  end;

  Access : record
    tag  : Tag;
    slot : Slot;
  end;

  LookedUp : record
    sequence : Sequence;
    size     : 0 .. GROUP_SIZE;
    access   : array [Member] of Access;
  end;

  Replay : record
    valid : boolean;
    done  : LookedUp;
    group : Group;
  end;

  Decision : record
    fromReplay  : boolean;
    group       : Group;
    hit         : array [Member] of boolean;
    hitSlot     : array [Member] of Slot;
    misses      : 0 .. GROUP_SIZE;
    victim      : array [Member] of Slot;
    victimValid : array [Member] of boolean;
    victims     : 0 .. GROUP_SIZE;
    replayed    : array [Member] of boolean;
    replays     : 0 .. GROUP_SIZE;
    hitLeftOut  : boolean;
    victimStall : boolean;
    formsAgree  : boolean;
    fire        : boolean;
  end;

var
  -- Line tables
  line        : array [Slot] of Line;
  pointer     : Slot;
  pending     : 0 .. LINES;

  -- Issue queue, skid entry and lookup stage
  issue       : array [0 .. QUEUE_DEPTH - 1] of Sequence;
  issueCount  : 0 .. QUEUE_DEPTH;
  skid        : Waiting;
  lookup      : Lookup;
  stalled     : boolean;
  loading     : boolean;
  replay      : Replay;

  -- Read queue and read sequencer
  readQueue   : array [0 .. READ_DEPTH - 1] of LookedUp;
  readCount   : 0 .. READ_DEPTH;
  segment     : Segment;

  -- Miss queue, fill record and fabric
  missQueue   : array [0 .. MISS_DEPTH - 1] of Access;
  missCount   : 0 .. MISS_DEPTH;
  fillSlot    : array [0 .. MISS_DEPTH - 1] of Slot;
  fillCount   : 0 .. MISS_DEPTH;
  fillBeat    : Beat;
  fabric      : array [0 .. MISS_DEPTH - 1] of Tag;
  fabricCount : 0 .. MISS_DEPTH;

  -- Job order
  sequenceIn  : Sequence;

-- ============================================================================
-- Helpers
-- ============================================================================

function lineData(slot : Slot; beat : Beat; tag : Tag) : boolean;
begin
  return !isundefined(line[slot].data[beat]) & line[slot].data[beat] = tag;
end;

function resident(job : LookedUp) : boolean;
begin
  for m : Member do
    if m < job.size & line[job.access[m].slot].state != RESIDENT then
      return false;
    end;
  end;
  return true;
end;

function readsOf(slot : Slot) : 0 .. MAX_PINS;
var
  count : 0 .. MAX_PINS;
begin
  count := 0;
  for i := 0 to READ_DEPTH - 1 do
    for m : Member do
      if i < readCount & m < readQueue[i].size & readQueue[i].access[m].slot = slot then
        count := count + 1;
      end;
    end;
  end;
  for m : Member do
    if replay.valid & m < replay.done.size & replay.done.access[m].slot = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

function fillsOf(slot : Slot) : 0 .. 2 * MISS_DEPTH;
var
  count : 0 .. 2 * MISS_DEPTH;
begin
  count := 0;
  for i := 0 to MISS_DEPTH - 1 do
    if i < missCount & missQueue[i].slot = slot then
      count := count + 1;
    end;
    if i < fillCount & fillSlot[i] = slot then
      count := count + 1;
    end;
  end;
  return count;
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

function inFlight() : boolean;
begin
  return issueCount > 0 | skid.valid | lookup.valid | replay.valid | readCount > 0;
end;

-- ============================================================================
-- Lookup loop
-- ============================================================================

procedure Evaluate(var decision : Decision);
var
  candidate    : array [Rank] of Slot;
  candidateHit : array [Rank] of boolean;
  candidates   : 0 .. CANDIDATES;
  survivor     : array [Rank] of Slot;
  survivors    : 0 .. CANDIDATES;
  restated     : array [Rank] of Slot;
  restatedSize : 0 .. CANDIDATES;
  slot         : Slot;
  replaceable  : boolean;
  slotHit      : boolean;
  filtered     : boolean;
  stall        : boolean;
begin
  undefine decision;
  decision.fromReplay := replay.valid;
  if replay.valid then
    decision.group := replay.group;
  elsif lookup.valid then
    decision.group := lookup.group;
  else
    decision.group.size := 0;
  end;

  -- Hits
  decision.misses := 0;
  for m : Member do
    decision.hit[m] := false;
    if m < decision.group.size then
      for s : Slot do
        if line[s].state != EMPTY & line[s].tag = decision.group.tag[m] then
          decision.hit[m]     := true;
          decision.hitSlot[m] := s;
        end;
      end;
      if !decision.hit[m] then
        decision.misses := decision.misses + 1;
      end;
    end;
  end;

  -- Candidates from the pointer
  candidates   := 0;
  survivors    := 0;
  restatedSize := 0;
  undefine candidate;
  undefine survivor;
  undefine restated;
  for r : Rank do
    candidateHit[r] := false;
  end;
  for k := 0 to LINES - 1 do
    slot        := (pointer + k) % LINES;
    replaceable := line[slot].state != PENDING & line[slot].pins = 0;
    slotHit     := false;
    for m : Member do
      if decision.hit[m] & decision.hitSlot[m] = slot then
        slotHit := true;
      end;
    end;
    if candidates < CANDIDATES & replaceable then
      candidate[candidates]    := slot;
      candidateHit[candidates] := slotHit;
      if !slotHit then
        survivor[survivors] := slot;
        survivors := survivors + 1;
      end;
      candidates := candidates + 1;
    end;

    -- Restated form: hit lines leave the replaceable set before the ranking
    if HIT_FILTER = 1 then
      filtered := slotHit;
    else
      filtered := decision.hit[0] & decision.hitSlot[0] = slot;
    end;
    if restatedSize < CANDIDATES & replaceable & !filtered then
      restated[restatedSize] := slot;
      restatedSize := restatedSize + 1;
    end;
  end;

  -- Victims and wait of both stepping B forms compared
  decision.formsAgree := (decision.misses > survivors) = (decision.misses > restatedSize);
  for m : Member do
    if m < decision.misses then
      if (m < survivors) != (m < restatedSize) then
        decision.formsAgree := false;
      elsif m < survivors then
        if survivor[m] != restated[m] then
          decision.formsAgree := false;
        end;
      end;
    end;
  end;

  -- Victims
  decision.victims := 0;
  for m : Member do
    decision.victimValid[m] := false;
    if m < decision.misses then
      if STEPPING_B = 0 then
        if m < candidates then
          decision.victim[m]      := candidate[m];
          decision.victimValid[m] := true;
        end;
      elsif RANK_SELECT = 1 then
        if m < survivors then
          decision.victim[m]      := survivor[m];
          decision.victimValid[m] := true;
        end;
      elsif RANK_SELECT = 2 then
        if m < restatedSize then
          decision.victim[m]      := restated[m];
          decision.victimValid[m] := true;
        end;
      else
        if m < candidates & !candidateHit[m] then
          decision.victim[m]      := candidate[m];
          decision.victimValid[m] := true;
        end;
      end;
      if decision.victimValid[m] then
        decision.victims := decision.victims + 1;
      end;
    end;
  end;

  -- Stall
  if STEPPING_B = 0 then
    stall := decision.misses > candidates;
  elsif RANK_SELECT = 0 then
    stall := decision.victims < decision.misses;
  elsif SURVIVOR_STALL = 0 then
    stall := decision.misses > candidates;
  elsif RANK_SELECT = 1 then
    stall := decision.misses > survivors;
  else
    stall := decision.misses > restatedSize;
  end;
  decision.victimStall := stall;
  decision.hitLeftOut  := decision.misses > 0 & survivors < candidates;
  if PENDING_STALL = 1 & pending + decision.misses > PENDING_LIMIT then
    stall := true;
  end;
  if readCount = READ_DEPTH then
    stall := true;
  end;
  decision.fire := (replay.valid | lookup.valid) & !stall;

  -- Replays of hits on victims
  decision.replays := 0;
  for m : Member do
    decision.replayed[m] := false;
    if decision.fire & decision.hit[m] then
      for n : Member do
        if decision.victimValid[n] & decision.victim[n] = decision.hitSlot[m] then
          decision.replayed[m] := true;
        end;
      end;
      if decision.replayed[m] then
        decision.replays := decision.replays + 1;
      end;
    end;
  end;
end;

-- The lookup stage loads when it is free and the skid entry or the issue
-- queue offers a job. The issue queue sees only the registered stall. The
-- result is kept in the state only to spare the rule guards its cost.
function loads() : boolean;
var
  decision : Decision;
begin
  Evaluate(decision);
  return (!lookup.valid | (decision.fire & !decision.fromReplay))
         & (skid.valid | (!stalled & issueCount > 0));
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure Cycle(arrival : boolean; loaded : Group; requestReady : boolean;
                beatValid : boolean; segmentReady : boolean);
var
  decision    : Decision;
  readDone    : boolean;
  reading     : boolean;
  head        : LookedUp;
  beat        : boolean;
  fillDone    : boolean;
  beatSlot    : Slot;
  request     : boolean;
  requested   : Access;
  result      : LookedUp;
  slot        : Slot;
  missIndex   : 0 .. GROUP_SIZE;
  lookupTaken : boolean;
  lookupFree  : boolean;
  pop         : boolean;
  nextLookup  : Lookup;
  nextSkid    : Waiting;
begin
  -- ==========================================================================
  -- Read sequencer
  -- ==========================================================================
  readDone := false;
  reading  := false;
  undefine head;
  if readCount > 0 then
    head := readQueue[0];
    if segment > 0 then
      assert resident(head) "line left the resident state during a read";
    end;
    if segmentReady & resident(head) then
      reading := true;
      for m : Member do
        if m < head.size then
          for b : Beat do
            assert lineData(head.access[m].slot, b, head.access[m].tag)
              "read of another line's data";
          end;
        end;
      end;
      if segment = SEGMENTS - 1 then
        readDone := true;
        assert head.sequence = 0 "jobs read out of order";
      end;
    end;
  end;

  -- ==========================================================================
  -- Fill writer
  -- ==========================================================================
  beat     := beatValid & fabricCount > 0;
  fillDone := false;
  undefine beatSlot;
  if beat then
    assert fillCount > 0 "return beat with no line outstanding";
    beatSlot := fillSlot[0];
    assert line[beatSlot].state = PENDING "return beat for a line that is not pending";
    assert line[beatSlot].tag = fabric[0] "return beat for another line";
    fillDone := fillBeat = BEATS - 1;
  end;

  -- ==========================================================================
  -- Fabric request
  -- ==========================================================================
  request := requestReady & missCount > 0;
  undefine requested;
  if request then
    requested := missQueue[0];
    assert line[requested.slot].state = PENDING & line[requested.slot].tag = requested.tag
      "request for a line that is not pending";
    for i := 0 to MISS_DEPTH - 1 do
      assert !(i < fabricCount & fabric[i] = requested.tag) "line requested while outstanding";
    end;
    assert fabricCount - (fillDone ? 1 : 0) < PENDING_LIMIT
      "more than PENDING_LIMIT lines outstanding";
  end;

  -- ==========================================================================
  -- Lookup loop
  -- ==========================================================================
  Evaluate(decision);
  assert STEPPING_B = 0 | decision.formsAgree "restated stepping B differs from the survivor rule";
  if decision.fire then
    assert decision.victims = decision.misses "miss without a victim";
    assert STEPPING_B = 0 | decision.replays = 0 "hit replayed in stepping B";
    assert !decision.fromReplay | decision.replays = 0 "replay replayed again";
  end;

  -- Coverage of the stalls and of both replacement rules
  cover "victim stall" (replay.valid | lookup.valid) & decision.victimStall;
  cover "pending limit stall"
    (replay.valid | lookup.valid) & pending + decision.misses > PENDING_LIMIT;
  cover "read queue full stall" (replay.valid | lookup.valid) & readCount = READ_DEPTH;
  cover "skid entry used" skid.valid;
  cover "hit on a pending line"
    decision.fire & exists m : Member do
      decision.hit[m] & line[decision.hitSlot[m]].state = PENDING end;
  cover "hit replayed" STEPPING_B = 1 | (decision.fire & decision.replays > 0);
  cover "hit candidate left out" STEPPING_B = 0 | (decision.fire & decision.hitLeftOut);
  cover "stepping B waits for a survivor"
    STEPPING_B = 0 | (decision.victimStall & decision.hitLeftOut);

  -- ==========================================================================
  -- Issue queue, skid entry and lookup stage
  -- ==========================================================================
  lookupTaken := decision.fire & !decision.fromReplay;
  lookupFree  := !lookup.valid | lookupTaken;
  pop         := !stalled & !skid.valid & issueCount > 0;

  nextSkid   := skid;
  nextLookup := lookup;
  if lookupFree then
    nextLookup.valid := false;
    undefine nextLookup.sequence;
    undefine nextLookup.group;
    if skid.valid then
      nextLookup.valid    := true;
      nextLookup.sequence := skid.sequence;
      nextLookup.group    := loaded;
      nextSkid.valid := false;
      undefine nextSkid.sequence;
    elsif pop then
      nextLookup.valid    := true;
      nextLookup.sequence := issue[0];
      nextLookup.group    := loaded;
    end;
  elsif pop then
    assert !skid.valid "skid entry overwritten";
    nextSkid.valid    := true;
    nextSkid.sequence := issue[0];
  end;

  -- ==========================================================================
  -- Edge: read sequencer and pin release
  -- ==========================================================================
  if reading then
    if readDone then
      segment := 0;
      for m : Member do
        if m < head.size then
          line[head.access[m].slot].pins := line[head.access[m].slot].pins - 1;
        end;
      end;
      for i := 1 to READ_DEPTH - 1 do
        if i < readCount then
          readQueue[i - 1] := readQueue[i];
        end;
      end;
      readCount := readCount - 1;
      undefine readQueue[readCount];
    else
      segment := segment + 1;
    end;
  end;

  -- ==========================================================================
  -- Edge: fill writer
  -- ==========================================================================
  if beat then
    line[beatSlot].data[fillBeat] := fabric[0];
    if fillDone then
      fillBeat := 0;
      line[beatSlot].state := RESIDENT;
      pending := pending - 1;
      for i := 1 to MISS_DEPTH - 1 do
        if i < fillCount then
          fillSlot[i - 1] := fillSlot[i];
          fabric[i - 1]   := fabric[i];
        end;
      end;
      fillCount   := fillCount - 1;
      fabricCount := fabricCount - 1;
      undefine fillSlot[fillCount];
      undefine fabric[fabricCount];
    else
      fillBeat := fillBeat + 1;
    end;
  end;

  -- ==========================================================================
  -- Edge: fabric request
  -- ==========================================================================
  if request then
    for i := 1 to MISS_DEPTH - 1 do
      if i < missCount then
        missQueue[i - 1] := missQueue[i];
      end;
    end;
    missCount := missCount - 1;
    undefine missQueue[missCount];
    fillSlot[fillCount] := requested.slot;
    fillCount := fillCount + 1;
    fabric[fabricCount] := requested.tag;
    fabricCount := fabricCount + 1;
  end;

  -- ==========================================================================
  -- Edge: lookup loop
  -- ==========================================================================
  if decision.fire then
    undefine result;
    if decision.fromReplay then
      result := replay.done;
    else
      result.sequence := lookup.sequence;
      result.size     := 0;
    end;

    missIndex := 0;
    for m : Member do
      if m < decision.group.size then
        if !decision.hit[m] then
          slot := decision.victim[missIndex];
          missIndex := missIndex + 1;
          line[slot].state := PENDING;
          line[slot].tag   := decision.group.tag[m];
          line[slot].pins  := line[slot].pins + 1;
          undefine line[slot].data;
          pending := pending + 1;
          pointer := (slot + 1) % LINES;
          assert missCount < MISS_DEPTH "miss queue overflow";
          missQueue[missCount].tag  := decision.group.tag[m];
          missQueue[missCount].slot := slot;
          missCount := missCount + 1;
          result.access[result.size].tag  := decision.group.tag[m];
          result.access[result.size].slot := slot;
          result.size := result.size + 1;
        elsif !decision.replayed[m] then
          slot := decision.hitSlot[m];
          line[slot].pins := line[slot].pins + 1;
          result.access[result.size].tag  := decision.group.tag[m];
          result.access[result.size].slot := slot;
          result.size := result.size + 1;
        end;
      end;
    end;

    if decision.replays > 0 then
      replay.valid := true;
      replay.done  := result;
      undefine replay.group;
      replay.group.size := 0;
      for m : Member do
        if decision.replayed[m] then
          replay.group.tag[replay.group.size] := decision.group.tag[m];
          replay.group.size := replay.group.size + 1;
        end;
      end;
    else
      replay.valid := false;
      undefine replay.done;
      undefine replay.group;
      readQueue[readCount] := result;
      readCount := readCount + 1;
    end;
  end;

  -- ==========================================================================
  -- Edge: issue queue, skid entry and lookup stage
  -- ==========================================================================
  lookup  := nextLookup;
  skid    := nextSkid;
  stalled := !lookupFree;
  if pop then
    for i := 1 to QUEUE_DEPTH - 1 do
      if i < issueCount then
        issue[i - 1] := issue[i];
      end;
    end;
    issueCount := issueCount - 1;
    undefine issue[issueCount];
  end;
  if arrival then
    issue[issueCount] := sequenceIn;
    issueCount := issueCount + 1;
    sequenceIn := (sequenceIn + 1) % SEQUENCES;
  end;

  -- Sequence numbers count from the oldest job, so that the order check
  -- adds no states.
  if readDone then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < issueCount then
        issue[i] := (issue[i] + SEQUENCES - 1) % SEQUENCES;
      end;
    end;
    if skid.valid then
      skid.sequence := (skid.sequence + SEQUENCES - 1) % SEQUENCES;
    end;
    if lookup.valid then
      lookup.sequence := (lookup.sequence + SEQUENCES - 1) % SEQUENCES;
    end;
    if replay.valid then
      replay.done.sequence := (replay.done.sequence + SEQUENCES - 1) % SEQUENCES;
    end;
    for i := 0 to READ_DEPTH - 1 do
      if i < readCount then
        readQueue[i].sequence := (readQueue[i].sequence + SEQUENCES - 1) % SEQUENCES;
      end;
    end;
    sequenceIn := (sequenceIn + SEQUENCES - 1) % SEQUENCES;
  end;

  loading := loads();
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
  pointer := 0;
  pending := 0;
  undefine issue;
  issueCount := 0;
  skid.valid := false;
  undefine skid.sequence;
  lookup.valid := false;
  undefine lookup.sequence;
  undefine lookup.group;
  stalled := false;
  replay.valid := false;
  undefine replay.done;
  undefine replay.group;
  undefine readQueue;
  readCount := 0;
  segment   := 0;
  undefine missQueue;
  missCount := 0;
  undefine fillSlot;
  fillCount := 0;
  fillBeat  := 0;
  undefine fabric;
  fabricCount := 0;
  sequenceIn  := 0;
  loading     := false;
end;

-- ============================================================================
-- Inputs of one cycle
-- ============================================================================

-- The group of a job is chosen when it loads the lookup stage, because the
-- issue queue and skid entry pass jobs on without looking at their lines.
ruleset arrival : boolean; requestReady : boolean; beatValid : boolean;
        segmentReady : boolean do

  rule "cycle"
    (!arrival | issueCount < QUEUE_DEPTH) & !loading
  ==>
  var
    group : Group;
  begin
    undefine group;
    group.size := 0;
    Cycle(arrival, group, requestReady, beatValid, segmentReady);
  end;

  ruleset first : Tag do
    rule "cycle loading one line"
      (!arrival | issueCount < QUEUE_DEPTH) & loading
    ==>
    var
      group : Group;
    begin
      undefine group;
      group.size   := 1;
      group.tag[0] := first;
      Cycle(arrival, group, requestReady, beatValid, segmentReady);
    end;

    ruleset second : Tag do
      rule "cycle loading two lines"
        (!arrival | issueCount < QUEUE_DEPTH) & first != second & loading
      ==>
      var
        group : Group;
      begin
        undefine group;
        group.size   := 2;
        group.tag[0] := first;
        group.tag[1] := second;
        Cycle(arrival, group, requestReady, beatValid, segmentReady);
      end;
    end;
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

invariant "pins count looked-up jobs"
  forall s : Slot do line[s].pins = readsOf(s) end;

invariant "pinned lines keep their tag"
  forall i : 0 .. READ_DEPTH - 1 do
    i >= readCount
    | forall m : Member do
        m >= readQueue[i].size
        | (line[readQueue[i].access[m].slot].state != EMPTY
           & line[readQueue[i].access[m].slot].tag = readQueue[i].access[m].tag)
      end
  end;

-- The oldest job can always come to finish its reads, or all work is done.
-- Jobs finish in order, so a job that never finishes fails this property.
liveness "jobs finish"
  (!inFlight() & pending = 0)
  | (readCount > 0 & segment = SEGMENTS - 1 & resident(readQueue[0]));
