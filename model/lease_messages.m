-- SIZE AND VARIANTS

const
  SLICES: 2;
  ASSOCIATIONS: 2;
  PACKETS: 4;
  CHUNKS: 2;                 -- chunks in every packet
  LOOKAHEAD: 3;              -- descriptors ahead of the last whole packet
  LEASES: 4;                 -- lease numbers wrap
  RESPONSE_DEPTH: 3;         -- response queue per slice and association
  RECALL_ON_GRANT: true;     -- grant carries the oldest waiter left queued
  QUEUE_BY_AGE: true;        -- waiters granted oldest first, else in arrival order
  WAIT_IGNORES_RECALL: true;
  RELEASE_CHECK: true;       -- home drops a release for another lease
  HONOR_LIMIT: true;         -- holder walks nothing younger than the waiter
  CHECK_LIVENESS: true;

type
  Slice: scalarset(SLICES);
  Association: scalarset(ASSOCIATIONS);
  Sequence: 0..PACKETS-1;
  Count: 0..PACKETS;
  ChunkCount: 0..CHUNKS;
  ChunkTotal: 0..PACKETS*CHUNKS;
  Lease: 0..LEASES-1;
  Version: 0..PACKETS*CHUNKS;    -- record data, one step per walked chunk
  SlotState: enum { FREE, PAUSE, WAIT, HOLD };
  Kind: enum { GRANT, RECALL };

  Packet: record
    slice: Slice;
    target: Association;
    walked: ChunkCount;
  end;

  Slot: record
    state: SlotState;
    lease: Lease;
    data: Version;
    limit: Sequence;         -- oldest waiter known to the holder
    dirty: boolean;
  end;

  Waiter: record
    slice: Slice;
    sequence: Sequence;
  end;

  Home: record
    leased: boolean;
    holder: Slice;
    data: Version;
    count: 0..SLICES;
    queue: array [0..SLICES-1] of Waiter;
  end;

  Response: record
    kind: Kind;
    lease: Lease;
    data: Version;
    waiter: Sequence;
  end;

  ResponseQueue: record
    count: 0..RESPONSE_DEPTH;
    entry: array [0..RESPONSE_DEPTH-1] of Response;
  end;

  Release: record
    valid: boolean;
    lease: Lease;
    dirty: boolean;
    data: Version;
  end;

var
  packets: array [Sequence] of Packet;
  described: Count;
  delivered: ChunkTotal;
  slots: array [Slice] of array [Association] of Slot;
  homes: array [Association] of Home;
  -- Channels are kept per slice and association, which also lets messages
  -- for two associations between one pair overtake each other.
  requests: array [Slice] of array [Association] of Sequence;
  releases: array [Slice] of array [Association] of Release;
  responses: array [Slice] of array [Association] of ResponseQueue;
  interleaved: boolean;
  ignored: boolean;
  rejudged: boolean;
  stale: boolean;

-- HELPERS

function Arrived(p: Sequence): ChunkCount;
begin
  if p >= described then
    return 0;
  elsif delivered >= (p + 1) * CHUNKS then
    return CHUNKS;
  elsif delivered <= p * CHUNKS then
    return 0;
  else
    return delivered - p * CHUNKS;
  end;
end;

-- data of the last walked chunk, the reference for every copy
function Latest(r: Association): Version;
var
  total: Version;
begin
  total := 0;
  for p: Sequence do
    if p < described then
      if packets[p].target = r then
        total := total + packets[p].walked;
      end;
    end;
  end;
  return total;
end;

-- oldest unfinished packet of a slot, PACKETS when none
function Oldest(s: Slice; r: Association): Count;
begin
  for p: Sequence do
    if p < described then
      if packets[p].slice = s & packets[p].target = r & packets[p].walked < CHUNKS then
        return p;
      end;
    end;
  end;
  return PACKETS;
end;

-- oldest unfinished packet of a slice, PACKETS when none
function Head(s: Slice): Count;
begin
  for p: Sequence do
    if p < described then
      if packets[p].slice = s & packets[p].walked < CHUNKS then
        return p;
      end;
    end;
  end;
  return PACKETS;
end;

function Room(s: Slice; r: Association): boolean;
begin
  return responses[s][r].count < RESPONSE_DEPTH;
end;

procedure Respond(s: Slice; r: Association; kind: Kind; lease: Lease; data: Version; waiter: Sequence; waiting: boolean);
begin
  alias queue: responses[s][r] do
    assert queue.count < RESPONSE_DEPTH "response queue overflow";
    queue.entry[queue.count].kind := kind;
    queue.entry[queue.count].lease := lease;
    if kind = GRANT then
      queue.entry[queue.count].data := data;
    else
      undefine queue.entry[queue.count].data;
    end;
    if waiting then
      queue.entry[queue.count].waiter := waiter;
    else
      undefine queue.entry[queue.count].waiter;
    end;
    queue.count := queue.count + 1;
  end;
end;

-- oldest sequence number left in a home queue
function OldestWaiter(r: Association): Sequence;
var
  oldest: Sequence;
begin
  oldest := homes[r].queue[0].sequence;
  for i: 0..SLICES-1 do
    if i < homes[r].count then
      if homes[r].queue[i].sequence < oldest then
        oldest := homes[r].queue[i].sequence;
      end;
    end;
  end;
  return oldest;
end;

-- Lease numbers are kept as their distance from the home's current
-- lease, which is always 0. A new lease ages every copy by one, modulo
-- LEASES, so equality behaves as with wrapping counters.
procedure AgeLeases(r: Association);
begin
  for s: Slice do
    if slots[s][r].state = HOLD then
      slots[s][r].lease := (slots[s][r].lease + 1) % LEASES;
    end;
    if releases[s][r].valid then
      releases[s][r].lease := (releases[s][r].lease + 1) % LEASES;
    end;
    for i: 0..RESPONSE_DEPTH-1 do
      if i < responses[s][r].count then
        responses[s][r].entry[i].lease := (responses[s][r].entry[i].lease + 1) % LEASES;
      end;
    end;
  end;
end;

procedure Grant(r: Association; s: Slice);
begin
  AgeLeases(r);
  alias home: homes[r] do
    home.leased := true;
    home.holder := s;
    if RECALL_ON_GRANT & home.count > 0 then
      Respond(s, r, GRANT, 0, home.data, OldestWaiter(r), true);
    else
      Respond(s, r, GRANT, 0, home.data, 0, false);
    end;
  end;
end;

-- write back or release, then request again for the packets left. A
-- walk stalled for a chunk requests again only once that chunk is in.
procedure GiveUp(s: Slice; r: Association; stalled: boolean);
var
  next: Count;
begin
  alias slot: slots[s][r] do
    assert !releases[s][r].valid "second release in flight";
    releases[s][r].valid := true;
    releases[s][r].lease := slot.lease;
    releases[s][r].dirty := slot.dirty;
    if slot.dirty then
      releases[s][r].data := slot.data;
    else
      undefine releases[s][r].data;
    end;
    undefine slot;
    next := Oldest(s, r);
    if stalled then
      slot.state := PAUSE;
    elsif next < PACKETS then
      assert isundefined(requests[s][r]) "second request in flight";
      requests[s][r] := next;
      slot.state := WAIT;
    else
      slot.state := FREE;
    end;
  end;
end;

function QuietChannels(): boolean;
begin
  for s: Slice do
    for r: Association do
      if !isundefined(requests[s][r]) | releases[s][r].valid | responses[s][r].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function AllWalked(): boolean;
begin
  if described < PACKETS then
    return false;
  end;
  for p: Sequence do
    if packets[p].walked < CHUNKS then
      return false;
    end;
  end;
  return true;
end;

-- INGRESS

ruleset s: Slice; r: Association do
  rule "descriptor"
    described < PACKETS &
    described < delivered / CHUNKS + LOOKAHEAD
  ==>
  var
    p: Sequence;
  begin
    p := described;
    packets[p].slice := s;
    packets[p].target := r;
    packets[p].walked := 0;
    described := described + 1;
    if slots[s][r].state = FREE then
      assert isundefined(requests[s][r]) "request from a free slot";
      requests[s][r] := p;
      slots[s][r].state := WAIT;
    end;
  end;
end;

rule "chunk"
  delivered < described * CHUNKS
==>
begin
  delivered := delivered + 1;
end;

-- HOME

ruleset s: Slice; r: Association do
  rule "home takes request"
    !isundefined(requests[s][r]) &
    (homes[r].leased -> Room(homes[r].holder, r)) &
    (!homes[r].leased -> Room(s, r))
  ==>
  var
    sequence: Sequence;
    place: 0..SLICES-1;
  begin
    sequence := requests[s][r];
    undefine requests[s][r];
    alias home: homes[r] do
      if !home.leased then
        assert home.count = 0 "waiters behind a free record";
        Grant(r, s);
      else
        for i: 0..SLICES-1 do
          if i < home.count then
            assert home.queue[i].slice != s "second waiter from one slice";
          end;
        end;
        place := home.count;
        if QUEUE_BY_AGE then
          for i: 0..SLICES-1 do
            if i < home.count & place = home.count then
              if sequence < home.queue[i].sequence then
                place := i;
              end;
            end;
          end;
          for i := SLICES-1 to 1 by -1 do
            if i > place & i <= home.count then
              home.queue[i] := home.queue[i-1];
            end;
          end;
        end;
        home.queue[place].slice := s;
        home.queue[place].sequence := sequence;
        home.count := home.count + 1;
        if OldestWaiter(r) = sequence then
          Respond(home.holder, r, RECALL, 0, 0, sequence, true);
        end;
      end;
    end;
  end;

  rule "home takes release"
    releases[s][r].valid &
    ((homes[r].count > 0 & (releases[s][r].lease = 0 | !RELEASE_CHECK)) -> Room(homes[r].queue[0].slice, r))
  ==>
  var
    next: Slice;
  begin
    alias home: homes[r] do
    alias release: releases[s][r] do
      if RELEASE_CHECK & release.lease != 0 then
        undefine release;
        stale := true;
        release.valid := false;
      else
        if RELEASE_CHECK then
          assert home.leased & home.holder = s "release from a slice that holds no lease";
        end;
        if release.dirty then
          home.data := release.data;
        end;
        undefine release;
        release.valid := false;
        if home.count > 0 then
          next := home.queue[0].slice;
          for i: 0..SLICES-2 do
            if i + 1 < home.count then
              home.queue[i] := home.queue[i+1];
            end;
          end;
          home.count := home.count - 1;
          undefine home.queue[home.count];
          Grant(r, next);
        else
          home.leased := false;
          undefine home.holder;
        end;
      end;
    end;
    end;
  end;
end;

-- SLOT

ruleset s: Slice; r: Association do
  rule "slot takes response"
    responses[s][r].count > 0 &
    (!WAIT_IGNORES_RECALL -> !releases[s][r].valid)
  ==>
  var
    message: Response;
  begin
    alias queue: responses[s][r] do
      message := queue.entry[0];
      for i: 0..RESPONSE_DEPTH-2 do
        queue.entry[i] := queue.entry[i+1];
      end;
      undefine queue.entry[RESPONSE_DEPTH-1];
      queue.count := queue.count - 1;
    end;
    alias slot: slots[s][r] do
      if message.kind = GRANT then
        assert slot.state = WAIT "grant to a slot that is not waiting";
        assert message.data = Latest(r) "grant carries stale data";
        slot.state := HOLD;
        slot.lease := message.lease;
        slot.data := message.data;
        slot.dirty := false;
        if !isundefined(message.waiter) then
          slot.limit := message.waiter;
          rejudged := true;
        end;
      elsif slot.state = HOLD then
        assert message.lease = slot.lease "recall for another lease reaches a holder";
        if isundefined(slot.limit) then
          slot.limit := message.waiter;
        elsif message.waiter < slot.limit then
          slot.limit := message.waiter;
        end;
      elsif slot.state = WAIT & !WAIT_IGNORES_RECALL then
        releases[s][r].valid := true;
        releases[s][r].lease := message.lease;
        releases[s][r].dirty := false;
      else
        ignored := true;
      end;
    end;
  end;

  rule "slot releases"
    slots[s][r].state = HOLD &
    (Oldest(s, r) = PACKETS |
     (HONOR_LIMIT & !isundefined(slots[s][r].limit) &
      Oldest(s, r) > slots[s][r].limit &
      !(slots[s][r].dirty & packets[Oldest(s, r)].walked > 0)))
  ==>
  begin
    GiveUp(s, r, false);
  end;

  rule "slot resumes"
    slots[s][r].state = PAUSE &
    packets[Oldest(s, r)].walked < Arrived(Oldest(s, r))
  ==>
  begin
    assert isundefined(requests[s][r]) "second request in flight";
    requests[s][r] := Oldest(s, r);
    slots[s][r].state := WAIT;
  end;
end;

-- WALKER

ruleset s: Slice do
  rule "walk chunk"
    Head(s) < PACKETS &
    slots[s][packets[Head(s)].target].state = HOLD &
    packets[Head(s)].walked < Arrived(Head(s)) &
    (!HONOR_LIMIT |
     isundefined(slots[s][packets[Head(s)].target].limit) |
     Head(s) < slots[s][packets[Head(s)].target].limit |
     (slots[s][packets[Head(s)].target].dirty & packets[Head(s)].walked > 0))
  ==>
  var
    p: Sequence;
    r: Association;
  begin
    p := Head(s);
    r := packets[p].target;
    alias slot: slots[s][r] do
      assert slot.data = Latest(r) "walk on stale data";
      for q: Sequence do
        if q < p & packets[q].slice = s & packets[q].target = r then
          assert packets[q].walked = CHUNKS "packets of one pair out of order";
        end;
      end;
      for q: Sequence do
        if q != p & q < described then
          if packets[q].target = r & packets[q].walked > 0 & packets[q].walked < CHUNKS then
            interleaved := true;
          end;
        end;
      end;
      packets[p].walked := packets[p].walked + 1;
      slot.data := slot.data + 1;
      slot.dirty := true;
    end;
  end;

  rule "walk gives up"
    Head(s) < PACKETS &
    slots[s][packets[Head(s)].target].state = HOLD &
    !isundefined(slots[s][packets[Head(s)].target].limit) &
    packets[Head(s)].walked = Arrived(Head(s))
  ==>
  begin
    GiveUp(s, packets[Head(s)].target, true);
  end;
end;

rule "finished"
  AllWalked() & QuietChannels() &
  forall r: Association do
    !homes[r].leased & forall s: Slice do slots[s][r].state = FREE end
  end
==>
begin
end;

-- START

startstate
begin
  undefine packets;
  described := 0;
  delivered := 0;
  undefine slots;
  undefine requests;
  undefine releases;
  undefine responses;
  undefine homes;
  for s: Slice do
    for r: Association do
      slots[s][r].state := FREE;
      releases[s][r].valid := false;
      responses[s][r].count := 0;
    end;
  end;
  for r: Association do
    homes[r].leased := false;
    homes[r].data := 0;
    homes[r].count := 0;
  end;
  interleaved := false;
  ignored := false;
  rejudged := false;
  stale := false;
end;

-- PROPERTIES

invariant "single owner"
  forall r: Association do
    forall s: Slice do
      slots[s][r].state = HOLD ->
        (homes[r].leased & homes[r].holder = s & slots[s][r].lease = 0)
    end
  end;

-- Per-pair order on the response crossbar and a waiting slot that
-- ignores recalls leave no release for an old lease.
invariant "no stale release"
  WAIT_IGNORES_RECALL -> !stale;

invariant "free record has no waiters"
  forall r: Association do
    !homes[r].leased -> homes[r].count = 0
  end;

invariant "holder has the latest data"
  forall r: Association do
    forall s: Slice do
      slots[s][r].state = HOLD -> slots[s][r].data = Latest(r)
    end
  end;

invariant "idle home has the latest data"
  forall r: Association do
    !homes[r].leased -> homes[r].data = Latest(r)
  end;

cover "two packets interleave on a record" interleaved;
cover "waiting slot ignores a recall" ignored;
cover "grant carries a waiter" rejudged;

liveness "every packet is walked" !CHECK_LIVENESS | AllWalked();
