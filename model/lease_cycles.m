-- SIZE AND VARIANTS

const
  SLICES: 2;                   -- association a is homed at slice a
  PACKETS: 4;
  CHUNKS: 2;                   -- chunks in every packet
  SLOTS: 2;
  CHUNK_DEPTH: 2;              -- chunk buffer entries per slice
  LANES: 2;                    -- chunk records per beat
  QUEUE_DEPTH: 1;              -- crossbar destination queue
  UPDATE_DEPTH: 2;             -- index update queue
  WRITE_DEPTH: 3;              -- home write buffer
  LEASES: 4;
  UPDATES: 1;                  -- packets that start the sequencer
  IDLE_INGRESS: false;         -- descriptors may come with gaps
  CHECK_LIVENESS: false;
  RECALL_ON_GRANT: true;
  MERGE_RECALL: true;          -- recall for a grant still in the read joins it
  UPDATE_QUEUE_FIRST: true;    -- index updates take the macros ahead of lookups
  GIVE_UP_ON_STALL: true;
  READ_BYPASS: true;           -- SRAM read sees the write buffer

type
  Slice: scalarset(SLICES);
  Association: Slice;
  Sequence: 0..PACKETS-1;
  Count: 0..PACKETS;
  ChunkCount: 0..CHUNKS;
  ChunkTotal: 0..PACKETS*CHUNKS;
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Lease: 0..LEASES-1;
  Version: 0..PACKETS*CHUNKS;    -- record data, one step per walked chunk
  Class: enum { REQUEST, RESPONSE, WRITEBACK, ANSWER };
  Kind: enum { FETCH, GRANT, RECALL, RELEASE, UPDATE, REPLY };
  SlotState: enum { FREE, ASK, WAIT, HOLD, PAUSE };
  SequencerState: enum { IDLE, SEND, AWAIT };

  Message: record
    valid: boolean;
    kind: Kind;
    destination: Slice;
    source: Slice;
    slot: SlotIndex;
    sequence: Sequence;
    lease: Lease;
    data: Version;
    dirty: boolean;
    waiter: Sequence;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Message;
  end;

  Crossbar: record
    tx: array [Slice] of Message;          -- source flops
    spine: array [Slice] of Message;       -- winner per destination
    rx: array [Slice] of Queue;            -- destination queues
    last: array [Slice] of Slice;          -- last winner per destination
  end;

  Packet: record
    slice: Slice;
    association: Association;
    update: boolean;
    target: Slice;                         -- index slice of the new pair
    looked: boolean;                       -- attached to a slot
    slot: SlotIndex;
    walked: ChunkCount;
  end;

  Slot: record
    state: SlotState;
    association: Association;
    lease: Lease;
    data: Version;
    limit: Sequence;                       -- oldest waiter known
    dirty: boolean;
    held: boolean;                         -- sequencer hold
  end;

  Waiter: record
    slice: Slice;
    slot: SlotIndex;
    sequence: Sequence;
  end;

  Home: record
    leased: boolean;
    holder: Slice;
    holderSlot: SlotIndex;
    count: 0..SLICES;
    queue: array [0..SLICES-1] of Waiter;
    memory: Version;
    buffered: 0..WRITE_DEPTH;
    buffer: array [0..WRITE_DEPTH-1] of Version;
    read: array [0..1] of Message;         -- SRAM read, two cycles
    writing: boolean;                      -- write-back in its lane's second stage
    handoff: boolean;                      -- grant to the oldest waiter not yet read
    fetched: boolean;                      -- fetch in the request lane's second stage
  end;

  Index: record
    input: Sequence;                       -- descriptor register
    reading: Sequence;                     -- lookup on the macros
    comparing: Sequence;                   -- compare and slot attach
    stalled: boolean;                      -- no free slot at compare
    updates: 0..UPDATE_DEPTH;
    update: array [0..UPDATE_DEPTH-1] of Slice;
    updateRead: Slice;
    updateWrite: Slice;
  end;

  Sequencer: record
    state: SequencerState;
    slot: SlotIndex;
    target: Slice;
  end;

var
  packets: array [Sequence] of Packet;
  described: Count;
  descriptorOffered: boolean;
  delivered: ChunkTotal;
  offered: 0..LANES;
  slots: array [Slice] of array [SlotIndex] of Slot;
  homes: array [Association] of Home;
  indexes: array [Slice] of Index;
  sequencers: array [Slice] of Sequencer;
  crossbars: array [Class] of Crossbar;
  ended: boolean;
  stale: boolean;
  interleaved: boolean;
  rejudged: boolean;
  bypassed: boolean;
  updated: boolean;
  reread: boolean;
  merged: boolean;

-- PACKET HELPERS

function ArrivedBy(p: Sequence; total: ChunkTotal): ChunkCount;
begin
  if p >= described | total <= p * CHUNKS then
    return 0;
  elsif total >= (p + 1) * CHUNKS then
    return CHUNKS;
  else
    return total - p * CHUNKS;
  end;
end;

function Arrived(p: Sequence): ChunkCount;
begin
  return ArrivedBy(p, delivered);
end;

function Buffered(s: Slice): ChunkTotal;
var
  total: ChunkTotal;
begin
  total := 0;
  for p: Sequence do
    if p < described then
      if packets[p].slice = s then
        total := total + Arrived(p) - packets[p].walked;
      end;
    end;
  end;
  return total;
end;

function Latest(a: Association): Version;
var
  total: Version;
begin
  total := 0;
  for p: Sequence do
    if p < described then
      if packets[p].association = a then
        total := total + packets[p].walked;
      end;
    end;
  end;
  return total;
end;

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

function Oldest(s: Slice; i: SlotIndex): Count;
begin
  for p: Sequence do
    if p < described then
      if packets[p].slice = s & packets[p].looked & packets[p].walked < CHUNKS then
        if packets[p].slot = i then
          return p;
        end;
      end;
    end;
  end;
  return PACKETS;
end;

function Updates(): Count;
var
  total: Count;
begin
  total := 0;
  for p: Sequence do
    if p < described | (p = described & descriptorOffered) then
      if packets[p].update then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- CROSSBAR HELPERS

function TxFree(c: Class; s: Slice): boolean;
begin
  return !crossbars[c].tx[s].valid;
end;

procedure Send(c: Class; s: Slice; message: Message);
begin
  assert !crossbars[c].tx[s].valid "source flop overwritten";
  crossbars[c].tx[s] := message;
  crossbars[c].tx[s].valid := true;
end;

procedure Pop(c: Class; s: Slice);
begin
  alias queue: crossbars[c].rx[s] do
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue.count then
        queue.entry[i] := queue.entry[i+1];
      end;
    end;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
  end;
end;

procedure Arbitrate(c: Class; var arriving: array [Slice] of Message);
var
  winner: Slice;
begin
  alias bar: crossbars[c] do
    for d: Slice do
      arriving[d] := bar.spine[d];
      undefine winner;
      if bar.rx[d].count + (bar.spine[d].valid ? 1 : 0) < QUEUE_DEPTH then
        for k: Slice do
          if bar.tx[k].valid then
            if bar.tx[k].destination = d then
              if isundefined(winner) | isundefined(bar.last[d]) then
                winner := k;
              elsif k != bar.last[d] then
                winner := k;
              end;
            end;
          end;
        end;
      end;
      if !isundefined(winner) then
        bar.spine[d] := bar.tx[winner];
        undefine bar.tx[winner];
        bar.tx[winner].valid := false;
        bar.last[d] := winner;
      else
        undefine bar.spine[d];
        bar.spine[d].valid := false;
      end;
    end;
  end;
end;

procedure Deliver(c: Class; arriving: array [Slice] of Message);
begin
  alias bar: crossbars[c] do
    for d: Slice do
      if arriving[d].valid then
        assert bar.rx[d].count < QUEUE_DEPTH "destination queue overflow";
        bar.rx[d].entry[bar.rx[d].count] := arriving[d];
        bar.rx[d].count := bar.rx[d].count + 1;
      end;
    end;
  end;
end;

-- HOME

-- Lease numbers are kept as their distance from the home's current
-- lease, as in the message model.
procedure AgeLeases(a: Association);
begin
  for s: Slice do
    for i: SlotIndex do
      if slots[s][i].state = HOLD & slots[s][i].association = a then
        slots[s][i].lease := (slots[s][i].lease + 1) % LEASES;
      end;
    end;
  end;
  for c: Class do
    for s: Slice do
      if crossbars[c].tx[s].valid & (crossbars[c].tx[s].kind = RELEASE | crossbars[c].tx[s].kind = RECALL | crossbars[c].tx[s].kind = GRANT) then
        if (crossbars[c].tx[s].kind = RELEASE & crossbars[c].tx[s].destination = a) | (crossbars[c].tx[s].kind != RELEASE & s = a) then
          crossbars[c].tx[s].lease := (crossbars[c].tx[s].lease + 1) % LEASES;
        end;
      end;
      if crossbars[c].spine[s].valid & (crossbars[c].spine[s].kind = RELEASE | crossbars[c].spine[s].kind = RECALL | crossbars[c].spine[s].kind = GRANT) then
        if (crossbars[c].spine[s].kind = RELEASE & s = a) | (crossbars[c].spine[s].kind != RELEASE & crossbars[c].spine[s].source = a) then
          crossbars[c].spine[s].lease := (crossbars[c].spine[s].lease + 1) % LEASES;
        end;
      end;
      for k: 0..QUEUE_DEPTH-1 do
        if k < crossbars[c].rx[s].count then
          if crossbars[c].rx[s].entry[k].kind = RELEASE | crossbars[c].rx[s].entry[k].kind = RECALL | crossbars[c].rx[s].entry[k].kind = GRANT then
            if (crossbars[c].rx[s].entry[k].kind = RELEASE & s = a) | (crossbars[c].rx[s].entry[k].kind != RELEASE & crossbars[c].rx[s].entry[k].source = a) then
              crossbars[c].rx[s].entry[k].lease := (crossbars[c].rx[s].entry[k].lease + 1) % LEASES;
            end;
          end;
        end;
      end;
    end;
  end;
  for k: 0..1 do
    if homes[a].read[k].valid then
      homes[a].read[k].lease := (homes[a].read[k].lease + 1) % LEASES;
    end;
  end;
end;

function OldestWaiter(a: Association): Sequence;
var
  oldest: Sequence;
begin
  oldest := homes[a].queue[0].sequence;
  for k: 0..SLICES-1 do
    if k < homes[a].count then
      if homes[a].queue[k].sequence < oldest then
        oldest := homes[a].queue[k].sequence;
      end;
    end;
  end;
  return oldest;
end;

function GrantMessage(a: Association; w: Waiter; data: Version): Message;
var
  message: Message;
begin
  undefine message;
  message.valid := true;
  message.kind := GRANT;
  message.destination := w.slice;
  message.source := a;
  message.slot := w.slot;
  message.lease := 0;
  message.data := data;
  if RECALL_ON_GRANT & homes[a].count > 0 then
    message.waiter := OldestWaiter(a);
  end;
  return message;
end;

function SramRead(a: Association): Version;
begin
  if READ_BYPASS & homes[a].buffered > 0 then
    -- newest write-buffer entry wins
    return homes[a].buffer[homes[a].buffered - 1];
  end;
  return homes[a].memory;
end;

procedure TakeWaiter(a: Association; var w: Waiter);
begin
  alias home: homes[a] do
    w := home.queue[0];
    for k: 0..SLICES-2 do
      if k + 1 < home.count then
        home.queue[k] := home.queue[k+1];
      end;
    end;
    home.count := home.count - 1;
    undefine home.queue[home.count];
    home.holder := w.slice;
    home.holderSlot := w.slot;
  end;
end;

-- The lock table takes one message from each crossbar in a cycle, in two
-- lanes. A write-back ends its lease in the cycle after it is taken, or,
-- with waiters, starts the grant's read then, or in a later cycle through
-- the hand-off while the read is busy. A fetch for a record that a
-- write-back or the hand-off holds waits, and so does a write-back for a
-- record whose fetch was taken in the cycle before.
procedure HomeStep(s: Slice; var readStarted: boolean);
var
  message: Message;
  w: Waiter;
  place: 0..SLICES;
  busy: boolean;
  fetchedBefore: boolean;
  filled: boolean;
begin
  alias home: homes[s] do

    -- record held by the write-back lane at the start of the cycle
    busy := home.writing | home.handoff;
    if crossbars[WRITEBACK].rx[s].count > 0 then
      if crossbars[WRITEBACK].rx[s].entry[0].kind = RELEASE then
        busy := true;
      end;
    end;
    fetchedBefore := home.fetched;
    home.fetched := false;
    filled := false;

    -- read pipeline
    if home.read[1].valid & TxFree(RESPONSE, s) then
      Send(RESPONSE, s, home.read[1]);
      undefine home.read[1];
      home.read[1].valid := false;
    end;
    if home.read[0].valid & !home.read[1].valid then
      home.read[1] := home.read[0];
      undefine home.read[0];
      home.read[0].valid := false;
    end;

    -- hand-off into the request lane, ahead of fetches
    if home.handoff & !home.read[0].valid then
      AgeLeases(s);
      TakeWaiter(s, w);
      home.read[0] := GrantMessage(s, w, SramRead(s));
      readStarted := true;
      bypassed := bypassed | home.buffered > 0;
      home.handoff := false;
    end;

    -- write-back lane, second stage
    if home.writing & !home.handoff then
      home.writing := false;
      if home.count > 0 & !home.read[0].valid then
        AgeLeases(s);
        TakeWaiter(s, w);
        home.read[0] := GrantMessage(s, w, SramRead(s));
        readStarted := true;
        bypassed := bypassed | home.buffered > 0;
      elsif home.count > 0 then
        home.handoff := true;
      else
        home.leased := false;
        undefine home.holder;
        undefine home.holderSlot;
      end;
    end;

    -- write-back crossbar: release or index update
    if crossbars[WRITEBACK].rx[s].count > 0 then
      message := crossbars[WRITEBACK].rx[s].entry[0];
      if message.kind = UPDATE then
        if indexes[s].updates < UPDATE_DEPTH then
          indexes[s].update[indexes[s].updates] := message.source;
          indexes[s].updates := indexes[s].updates + 1;
          Pop(WRITEBACK, s);
        end;
      elsif message.lease != 0 then
        stale := true;
        Pop(WRITEBACK, s);
      else
        assert home.leased & home.holder = message.source & home.holderSlot = message.slot "release from a slot that holds no lease";
        if (!message.dirty | home.buffered < WRITE_DEPTH) & !home.writing & !fetchedBefore then
          Pop(WRITEBACK, s);
          if message.dirty then
            assert message.data = Latest(s) "write-back carries stale data";
            home.buffer[home.buffered] := message.data;
            home.buffered := home.buffered + 1;
            filled := true;
          end;
          home.writing := true;
        end;
      end;
    end;

    -- request crossbar: fetch
    -- A fetch claims the SRAM whether or not it is taken, so the write of its
    -- record can wait in the buffer until the fetch reads it.
    if crossbars[REQUEST].rx[s].count > 0 & home.buffered < WRITE_DEPTH then
      readStarted := true;
    end;
    if crossbars[REQUEST].rx[s].count > 0 & !busy then
      message := crossbars[REQUEST].rx[s].entry[0];
      assert message.kind = FETCH "unexpected message on the request crossbar";
      if !home.leased then
        if !home.read[0].valid then
          Pop(REQUEST, s);
          home.fetched := true;
          assert home.count = 0 "waiters behind a free record";
          AgeLeases(s);
          w.slice := message.source;
          w.slot := message.slot;
          w.sequence := message.sequence;
          home.leased := true;
          home.holder := w.slice;
          home.holderSlot := w.slot;
          home.read[0] := GrantMessage(s, w, SramRead(s));
          readStarted := true;
          bypassed := bypassed | home.buffered > 0;
        end;
      elsif TxFree(RESPONSE, s) | (MERGE_RECALL & (home.read[0].valid | home.read[1].valid)) then
        Pop(REQUEST, s);
        home.fetched := true;
        for k: 0..SLICES-1 do
          if k < home.count then
            assert home.queue[k].slice != message.source "second waiter from one slice";
          end;
        end;
        place := home.count;
        for k: 0..SLICES-1 do
          if k < home.count & place = home.count then
            if message.sequence < home.queue[k].sequence then
              place := k;
            end;
          end;
        end;
        for k := SLICES-1 to 1 by -1 do
          if k > place & k <= home.count then
            home.queue[k] := home.queue[k-1];
          end;
        end;
        home.queue[place].slice := message.source;
        home.queue[place].slot := message.slot;
        home.queue[place].sequence := message.sequence;
        home.count := home.count + 1;
        if OldestWaiter(s) = message.sequence then
          -- A recall sent now would overtake a grant still in the SRAM
          -- read and be dropped by the waiting slot, so it joins the grant.
          if MERGE_RECALL & home.read[0].valid then
            home.read[0].waiter := message.sequence;
            merged := true;
          elsif MERGE_RECALL & home.read[1].valid then
            home.read[1].waiter := message.sequence;
            merged := true;
          else
            undefine message;
            message.valid := true;
            message.kind := RECALL;
            message.destination := home.holder;
            message.source := s;
            message.slot := home.holderSlot;
            message.lease := 0;
            message.waiter := home.queue[place].sequence;
            Send(RESPONSE, s, message);
          end;
        end;
      end;
    end;

    -- write buffer drains when the SRAM is not read, from the cycle after
    -- an entry is filled
    if !readStarted & home.buffered > (filled ? 1 : 0) then
      home.memory := home.buffer[0];
      for k: 0..WRITE_DEPTH-2 do
        if k + 1 < home.buffered then
          home.buffer[k] := home.buffer[k+1];
        end;
      end;
      home.buffered := home.buffered - 1;
      undefine home.buffer[home.buffered];
    end;
  end;
end;

-- INDEX UNIT

procedure IndexStep(s: Slice; freeSlot: boolean);
var
  macroBusy: boolean;
  message: Message;
  p: Sequence;
  found: boolean;
begin
  alias index: indexes[s] do
    macroBusy := false;

    -- update write and answer
    if !isundefined(index.updateWrite) & TxFree(ANSWER, s) then
      undefine message;
      message.valid := true;
      message.kind := REPLY;
      message.destination := index.updateWrite;
      message.source := s;
      Send(ANSWER, s, message);
      undefine index.updateWrite;
      macroBusy := true;
      updated := true;
    end;

    -- update read
    if !isundefined(index.updateRead) & !macroBusy & isundefined(index.updateWrite) then
      index.updateWrite := index.updateRead;
      undefine index.updateRead;
      macroBusy := true;
    end;

    -- compare and slot attach
    if !isundefined(index.comparing) then
      p := index.comparing;
      if index.stalled then
        -- The lookup reads its set again once a slot is free, because an
        -- update may have changed it, and compares in the next cycle.
        if freeSlot & !macroBusy then
          macroBusy := true;
          index.stalled := false;
          reread := true;
        end;
      else
        found := false;
        for i: SlotIndex do
          if !found & slots[s][i].state != FREE then
            if slots[s][i].association = packets[p].association then
              found := true;
              packets[p].looked := true;
              packets[p].slot := i;
            end;
          end;
        end;
        for i: SlotIndex do
          if !found & slots[s][i].state = FREE then
            found := true;
            packets[p].looked := true;
            packets[p].slot := i;
            slots[s][i].state := ASK;
            slots[s][i].association := packets[p].association;
          end;
        end;
        if found then
          undefine index.comparing;
        else
          index.stalled := true;
        end;
      end;
    end;

    -- lookup read
    if !isundefined(index.reading) & !macroBusy & isundefined(index.comparing) then
      index.comparing := index.reading;
      undefine index.reading;
      macroBusy := true;
    end;
    if !isundefined(index.input) & isundefined(index.reading) then
      index.reading := index.input;
      undefine index.input;
    end;

    -- update queue into the read stage
    if index.updates > 0 & isundefined(index.updateRead) &
       (UPDATE_QUEUE_FIRST |
        (isundefined(index.input) & isundefined(index.reading) & isundefined(index.comparing))) then
      index.updateRead := index.update[0];
      for k: 0..UPDATE_DEPTH-2 do
        if k + 1 < index.updates then
          index.update[k] := index.update[k+1];
        end;
      end;
      index.updates := index.updates - 1;
      undefine index.update[index.updates];
    end;
  end;
end;

-- SLOTS AND WALKER

function MayWalk(s: Slice; i: SlotIndex; p: Sequence): boolean;
begin
  alias slot: slots[s][i] do
    return isundefined(slot.limit) | p < slot.limit | (slot.dirty & packets[p].walked > 0);
  end;
end;

function ReleaseMessage(s: Slice; i: SlotIndex): Message;
var
  message: Message;
begin
  undefine message;
  message.valid := true;
  message.kind := RELEASE;
  message.destination := slots[s][i].association;
  message.source := s;
  message.slot := i;
  message.lease := slots[s][i].lease;
  message.dirty := slots[s][i].dirty;
  if slots[s][i].dirty then
    message.data := slots[s][i].data;
  end;
  return message;
end;

procedure SlotStep(s: Slice);
var
  oldest: Count;
  message: Message;
  association: Association;
begin
  for i: SlotIndex do
    alias slot: slots[s][i] do
      oldest := Oldest(s, i);

      -- release at the end of the lease or for an older waiter
      if slot.state = HOLD & !slot.held & TxFree(WRITEBACK, s) then
        if oldest = PACKETS |
           (!isundefined(slot.limit) & oldest > slot.limit & !(slot.dirty & packets[oldest].walked > 0)) then
          Send(WRITEBACK, s, ReleaseMessage(s, i));
          association := slot.association;
          undefine slot;
          if oldest < PACKETS then
            slot.state := ASK;
            slot.association := association;
          else
            slot.state := FREE;
          end;
        end;
      end;

      -- paused walk resumes once its chunk is in
      if slot.state = PAUSE & oldest < PACKETS then
        if packets[oldest].walked < Arrived(oldest) then
          slot.state := ASK;
        end;
      end;

      -- fetch request
      if slot.state = ASK & TxFree(REQUEST, s) then
        undefine message;
        message.valid := true;
        message.kind := FETCH;
        message.destination := slot.association;
        message.source := s;
        message.slot := i;
        message.sequence := oldest;
        Send(REQUEST, s, message);
        slot.state := WAIT;
      end;
    end;
  end;
end;

procedure WalkStep(s: Slice);
var
  p: Count;
  i: SlotIndex;
  a: Association;
begin
  p := Head(s);
  if p < PACKETS then
    if packets[p].looked then
      i := packets[p].slot;
      a := packets[p].association;
      alias slot: slots[s][i] do
        if slot.state = HOLD then
          if packets[p].walked < Arrived(p) & MayWalk(s, i, p) then
            assert slot.data = Latest(a) "walk on stale data";
            for q: Sequence do
              if q < p & packets[q].slice = s & packets[q].association = a then
                assert packets[q].walked = CHUNKS "packets of one pair out of order";
              end;
            end;
            for q: Sequence do
              if q != p & q < described then
                if packets[q].association = a & packets[q].walked > 0 & packets[q].walked < CHUNKS then
                  interleaved := true;
                end;
              end;
            end;
            packets[p].walked := packets[p].walked + 1;
            slot.data := slot.data + 1;
            slot.dirty := true;
            if packets[p].walked = CHUNKS & packets[p].update then
              assert sequencers[s].state = IDLE "sequencer busy";
              slot.held := true;
              sequencers[s].state := SEND;
              sequencers[s].slot := i;
              sequencers[s].target := packets[p].target;
            end;
          elsif GIVE_UP_ON_STALL & packets[p].walked = Arrived(p) &
                !isundefined(slot.limit) & !slot.held & TxFree(WRITEBACK, s) then
            -- stalled for a chunk, give the record up
            Send(WRITEBACK, s, ReleaseMessage(s, i));
            undefine slot;
            slot.state := PAUSE;
            slot.association := a;
          end;
        end;
      end;
    end;
  end;
end;

procedure SequencerStep(s: Slice);
var
  message: Message;
begin
  alias sequencer: sequencers[s] do
    if sequencer.state = SEND & TxFree(WRITEBACK, s) then
      undefine message;
      message.valid := true;
      message.kind := UPDATE;
      message.destination := sequencer.target;
      message.source := s;
      Send(WRITEBACK, s, message);
      sequencer.state := AWAIT;
    end;
  end;
end;

procedure ResponseStep(s: Slice);
var
  message: Message;
begin
  if crossbars[RESPONSE].rx[s].count > 0 then
    message := crossbars[RESPONSE].rx[s].entry[0];
    Pop(RESPONSE, s);
    alias slot: slots[s][message.slot] do
      if message.kind = GRANT then
        assert slot.state = WAIT & slot.association = message.source "grant to a slot that is not waiting";
        assert message.data = Latest(message.source) "grant carries stale data";
        slot.state := HOLD;
        slot.lease := message.lease;
        slot.data := message.data;
        slot.dirty := false;
        slot.held := false;
        if !isundefined(message.waiter) then
          slot.limit := message.waiter;
          rejudged := true;
        end;
      else
        assert message.kind = RECALL "unexpected message on the response crossbar";
        if slot.state = HOLD & slot.association = message.source then
          assert message.lease = slot.lease "recall for another lease reaches a holder";
          if isundefined(slot.limit) then
            slot.limit := message.waiter;
          elsif message.waiter < slot.limit then
            slot.limit := message.waiter;
          end;
        end;
      end;
    end;
  end;
end;

procedure AnswerStep(s: Slice);
var
  message: Message;
begin
  if crossbars[ANSWER].rx[s].count > 0 then
    message := crossbars[ANSWER].rx[s].entry[0];
    Pop(ANSWER, s);
    assert message.kind = REPLY & sequencers[s].state = AWAIT "unexpected update answer";
    slots[s][sequencers[s].slot].held := false;
    undefine sequencers[s];
    sequencers[s].state := IDLE;
  end;
end;

-- DISTRIBUTOR

procedure IngressStep(room: array [Slice] of ChunkTotal);
var
  need: array [Slice] of ChunkTotal;
  fits: boolean;
begin
  -- beat goes only when every slice it feeds has room
  if offered > 0 then
    for s: Slice do
      need[s] := 0;
    end;
    for p: Sequence do
      if p < described then
        need[packets[p].slice] := need[packets[p].slice] + ArrivedBy(p, delivered + offered) - Arrived(p);
      end;
    end;
    fits := true;
    for s: Slice do
      if need[s] > room[s] then
        fits := false;
      end;
    end;
    if fits then
      delivered := delivered + offered;
      offered := 0;
    end;
  end;

  if descriptorOffered then
    if isundefined(indexes[packets[described].slice].input) then
      indexes[packets[described].slice].input := described;
      described := described + 1;
      descriptorOffered := false;
    end;
  end;
end;

function Finished(): boolean;
begin
  if described < PACKETS then
    return false;
  end;
  for p: Sequence do
    if packets[p].walked < CHUNKS then
      return false;
    end;
  end;
  for s: Slice do
    if sequencers[s].state != IDLE then
      return false;
    end;
    for i: SlotIndex do
      if slots[s][i].state != FREE then
        return false;
      end;
    end;
    if homes[s].leased | homes[s].buffered > 0 | homes[s].writing | homes[s].handoff then
      return false;
    end;
    for c: Class do
      if crossbars[c].tx[s].valid | crossbars[c].spine[s].valid | crossbars[c].rx[s].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- CLOCK

procedure Clock();
var
  arriving: array [Class] of array [Slice] of Message;
  room: array [Slice] of ChunkTotal;
  readStarted: boolean;
  freeSlot: array [Slice] of boolean;
begin
  -- state seen at the start of the cycle
  for s: Slice do
    room[s] := CHUNK_DEPTH - Buffered(s);
    freeSlot[s] := false;
    for i: SlotIndex do
      if slots[s][i].state = FREE then
        freeSlot[s] := true;
      end;
    end;
  end;

  -- crossbar arbitration
  for c: Class do
    Arbitrate(c, arriving[c]);
  end;

  -- units, last stage first
  for s: Slice do
    readStarted := false;
    HomeStep(s, readStarted);
    IndexStep(s, freeSlot[s]);
    SlotStep(s);
    WalkStep(s);
    SequencerStep(s);
    ResponseStep(s);
    AnswerStep(s);
  end;

  -- spine registers into destination queues
  for c: Class do
    Deliver(c, arriving[c]);
  end;

  IngressStep(room);
end;

function BeatReady(beat: 0..LANES): boolean;
begin
  return beat = 0 | (offered = 0 & delivered + beat <= described * CHUNKS);
end;

ruleset beat: 0..LANES do
  rule "clock"
    !Finished() &
    BeatReady(beat) &
    (!IDLE_INGRESS -> (descriptorOffered | described = PACKETS))
  ==>
  begin
    if beat > 0 then
      offered := beat;
    end;
    Clock();
  end;
end;

ruleset slice: Slice; association: Association; update: boolean; target: Slice; beat: 0..LANES do
  rule "clock with a new descriptor"
    !descriptorOffered & described < PACKETS &
    (update -> Updates() < UPDATES) &
    (!update -> target = slice) &
    BeatReady(beat)
  ==>
  begin
    packets[described].slice := slice;
    packets[described].association := association;
    packets[described].update := update;
    if update then
      packets[described].target := target;
    end;
    packets[described].looked := false;
    packets[described].walked := 0;
    descriptorOffered := true;
    if beat > 0 then
      offered := beat;
    end;
    Clock();
  end;
end;

rule "finished"
  Finished()
==>
begin
  -- toggles so that the end state is not taken for a stall
  ended := !ended;
end;

-- START

startstate
begin
  undefine packets;
  described := 0;
  descriptorOffered := false;
  delivered := 0;
  offered := 0;
  undefine slots;
  undefine homes;
  undefine indexes;
  undefine sequencers;
  undefine crossbars;
  for s: Slice do
    for i: SlotIndex do
      slots[s][i].state := FREE;
    end;
    homes[s].leased := false;
    homes[s].count := 0;
    homes[s].memory := 0;
    homes[s].buffered := 0;
    homes[s].read[0].valid := false;
    homes[s].read[1].valid := false;
    homes[s].writing := false;
    homes[s].handoff := false;
    homes[s].fetched := false;
    indexes[s].stalled := false;
    indexes[s].updates := 0;
    sequencers[s].state := IDLE;
    for c: Class do
      crossbars[c].tx[s].valid := false;
      crossbars[c].spine[s].valid := false;
      crossbars[c].rx[s].count := 0;
    end;
  end;
  for p: Sequence do
    packets[p].walked := 0;
    packets[p].update := false;
  end;
  ended := false;
  stale := false;
  interleaved := false;
  rejudged := false;
  bypassed := false;
  updated := false;
  reread := false;
  merged := false;
end;

-- PROPERTIES

invariant "single owner"
  forall s: Slice do
    forall i: SlotIndex do
      slots[s][i].state = HOLD ->
        (homes[slots[s][i].association].leased &
         homes[slots[s][i].association].holder = s &
         homes[slots[s][i].association].holderSlot = i &
         slots[s][i].lease = 0)
    end
  end;

invariant "one slot per association in a slice"
  forall s: Slice do
    forall i: SlotIndex do
      forall j: SlotIndex do
        (i != j & slots[s][i].state != FREE & slots[s][j].state != FREE) ->
          slots[s][i].association != slots[s][j].association
      end
    end
  end;

invariant "holder has the latest data"
  forall s: Slice do
    forall i: SlotIndex do
      slots[s][i].state = HOLD -> slots[s][i].data = Latest(slots[s][i].association)
    end
  end;

invariant "idle home has the latest data"
  forall a: Association do
    !homes[a].leased ->
      (homes[a].buffered = 0 -> homes[a].memory = Latest(a)) &
      (homes[a].buffered > 0 -> homes[a].buffer[homes[a].buffered - 1] = Latest(a))
  end;

invariant "no stale release" !stale;

cover "two packets interleave on a record" interleaved;
cover "grant carries a waiter" rejudged;
cover "index update answered" updated;
cover "read meets the write buffer" bypassed;
-- With a slot for every association no lookup can stall.
cover "stalled lookup reads again" reread | SLOTS >= SLICES;
cover "recall joins a grant in the read" merged;

liveness "every packet is walked" !CHECK_LIVENESS | Finished();
