Godetia-SAT specification
=========================

Godetia-SAT tracks the SCTP associations seen by a mobile-core signaling
firewall. It is built in ASAP7 at 937.5 MHz as one top level, ``sat_top``,
around four copies of one hardened partition, ``sat_slice``. The ports,
formats, registers and resets are given in the Godetia-SAT interface note.
This note gives the units, their internal interfaces, the clocking, the
floorplan and the budgets.

Data flow
---------

A descriptor is registered at the port, hashed to its index slice and set,
given a sequence number and sent to that slice. Its chunk records follow in
beats that are broadcast to all four slices with a lane mask for each. The
index slice looks up the key, attaches the packet to one of its ten record
slots, fetches the record from its home across the spine, walks the
packet's records in order, sends the verdict to the collector and writes
the record back. The collector releases verdicts in arrival order.

Partition units
---------------

Each unit is one module. The partition top ``sat_slice`` holds the port
flops, the receive queues of the crossbar channels and the arbitration of
the shared ``wb`` transmit flop. All units run on ``clk`` and take the
partition's registered reset, active low, synchronously.

``index_unit``
   Four index macros (ways 0 to 3), the descriptor queue (eight entries,
   one ``desc_credit`` pulse per entry freed), lookups in descriptor order,
   the update queue that takes the macros ahead of lookups, the set-hazard
   bypass, the status answers and the 256-cycle sweep after reset.

``addr_sequencer``
   Index updates after a walk that changed a record's handles, after a
   teardown, and for the scrubber's candidates. One job at a time.

``chunk_buffer``
   Takes up to four records a cycle in lane order and shows the walker the
   four oldest, of which it takes up to four a cycle. Depth is the
   parameter ``DEPTH`` (12 to 20).

``record_slots``
   Ten record slots with their attached packets, fetches, recalls and
   write-backs.

``record_home``
   Four record macros in two banks, the lock table with its waiter queues,
   the write-back and request lanes, the four-entry write buffer, the
   allocation map and the scrubber.

``chunk_walker``
   Walks each packet's records from the chunk buffer against its slot's
   record and sends the verdict. Holds the slice's four restart entries.

Unit interfaces
~~~~~~~~~~~~~~~

All internal streams use valid and ready as at the ports. Message formats
are those of the interface note.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``desc_valid``, ``desc_data[126:0]``; ``desc_credit``
     - port flops, ``index_unit``
     - descriptors; ``desc_credit`` is a flop in ``index_unit``
   * - ``lookup_valid``, ``lookup_ready``, ``lookup_hit``,
       ``lookup_assoc[10:0]``, ``lookup_desc[126:0]``
     - ``index_unit``, ``record_slots``
     - one result per descriptor, in order
   * - ``update_valid``, ``update_ready``, ``update_data[167:0]``
     - ``wb`` receive queue, ``index_unit``
     - insert and delete messages (bits 167:0 of the ``wb`` format)
   * - ``answer_valid``, ``answer_ready``, ``answer_data[9:0]``
     - ``index_unit``, ``req_tx_answer`` flop
     - update answers
   * - ``job_valid``, ``job_ready``, ``job_slot[3:0]``,
       ``job_kind[1:0]``, ``job_assoc[10:0]``, ``job_old_record[255:0]``,
       ``job_new_record[255:0]``
     - ``record_slots``, ``addr_sequencer``
     - kind 0: a new record, open inserts of every pair of the new record;
       kind 1: a change, claims of the pairs gained and deletes of the
       pairs lost; kind 2: a teardown, delete every pair of the old record.
       A change into state INIT_ACK is an INIT ACK's, which also confirms
       the pairs kept. The old record carries bits 253:99, the new record
       bits 253:99 and 66:0 (tags and state)
   * - ``job_done_valid``, ``job_done_slot[3:0]``
     - ``addr_sequencer``, ``record_slots``
     - every update of the slot's job but its confirms is answered
   * - ``scrub_valid``, ``scrub_ready``, ``scrub_index[8:0]``
     - ``record_home``, ``addr_sequencer``
     - a record that the scrubber found aged
   * - ``hold_request_valid``, ``hold_request_ready``,
       ``hold_request_index[8:0]``
     - ``addr_sequencer``, ``record_home``
     - the sequencer asks for a lease on a local record
   * - ``hold_grant_valid``, ``hold_grant_free``,
       ``hold_grant_record[255:0]``
     - ``record_home``, ``addr_sequencer``
     - the lease is granted (``hold_grant_free`` when the record is free)
   * - ``hold_release_valid``, ``hold_release_ready``,
       ``hold_release_free``, ``hold_release_index[8:0]``
     - ``addr_sequencer``, ``record_home``
     - end of the sequencer's lease, freeing the record when set
   * - ``seq_update_valid``, ``seq_update_ready``,
       ``seq_update_data[167:0]``
     - ``addr_sequencer``, ``wb`` transmit arbiter
     - inserts and deletes
   * - ``seq_answer_valid``, ``seq_answer_data[9:0]``
     - ``req_rx_answer`` queue, ``addr_sequencer``
     - answers, always taken
   * - ``head_valid``, ``head_record[95:0]``, ``ahead_valid[2:0]``,
       ``ahead_record[287:0]``, ``head_attempt``, ``head_pop``,
       ``head_extra[1:0]``
     - ``chunk_buffer``, ``chunk_walker``
     - the four oldest records; the walker's attempt on the oldest, for
       which the window is prepared, and its removal with ``head_extra``
       more
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_data[25:0]``
     - ``req_rx`` queue, ``record_home``
     - fetch requests
   * - ``response_valid``, ``response_ready``, ``response_data[288:0]``
     - ``record_home``, ``rsp_tx`` flop
     - grants and recalls
   * - ``writeback_valid``, ``writeback_ready``, ``writeback_data[276:0]``
     - ``wb`` receive queue, ``record_home``
     - write-backs for this home
   * - ``slot_fetch_valid``, ``slot_fetch_ready``, ``slot_fetch_data[25:0]``
     - ``record_slots``, ``req_tx`` flop
     - fetch requests
   * - ``slot_response_valid``, ``slot_response_data[288:0]``
     - ``rsp_rx`` queue, ``record_slots``
     - grants and recalls, always taken
   * - ``slot_writeback_valid``, ``slot_writeback_ready``,
       ``slot_writeback_data[276:0]``
     - ``record_slots``, ``wb`` transmit arbiter
     - write-backs

The sequencer's hold uses slot number 15 in the home's lock table.
``cfg_slice_id`` and ``cfg_epoch_tick`` reach every unit that needs them
from their port flops. ``evt_update_*`` come from the sequencer,
``evt_store_full`` and ``evt_scrub`` from the home and ``evt_sweep_done``
from the index unit, each through a port flop.

Record slots and home
---------------------

The messages and the holder's duties are those of the record lease
protocol in the interface note. This section gives the unit behaviour
behind them.

**Slots.** A slice keeps one slot per record. A packet whose record
already has a slot attaches to it in every slot state (fetching, waiting,
holding, writing back or paused), and a packet whose record has no slot
takes a free slot, which sends the fetch (an allocate for an INIT). The
fetch is offered in the cycle of the take unless another slot's fetch
waits. A holder writes back in the cycle after the walk of its last
attached packet, taking the record from the walker's pending store. A
lookup that finds no free slot stalls at the compare, and the lookups
behind it wait. Once a slot frees, the stalled lookup reads its set again,
because an update may have changed the set in the meantime.

The walker's next chunk is always at the head of the chunk buffer,
because the buffer holds only this slice's records in stream order and the
walker takes the packets in that order. A walk is therefore stalled exactly
when ``head_valid`` is low at a chunk boundary, and a paused slot fetches
again when ``head_valid`` rises.

**Index priority.** The index macros serve an update's write first, then
an update's read, then a lookup's read, the second read of a stalled
lookup included. An update therefore never waits behind lookups, so a
lease that the sequencer holds for its updates is never held up by a
lookup that waits for a slot.

**Home.** The lock table holds, for each leased record, the holder's slice
and slot, the lease number and the waiter queue sorted by ``seq``. It takes
at most one message from each crossbar a cycle. The queue is kept oldest
first to avoid granting the record to a younger waiter that must hand it
back at once. Safety does not rest on that order, because the oldest waiter is
recalled with every grant, and the message model passes with either
order.

The home has two lanes of two stages, each with its own lock lookup, so a
write-back and a request (a fetch, an allocate, or the sequencer's hold or
release) enter the second stage in the same cycle. At one packet a cycle a
home takes a fetch and a write-back in every cycle.

* The write-back lane checks the lease in its second stage. A current
  write-back without waiters ends the lease there. One whose record has
  waiters hands its lock entry to the request lane's second stage for the
  next cycle, in which that stage takes no other source and grants the
  oldest waiter with the record from the write-back's buffer entry.
* While the request lane's second stage is held, the hand-off waits in the
  one-entry hand-off register instead, and the write-back lane holds while
  that register is full. The request lane takes the register ahead of its
  other sources and grants as the sequencer's release does, through the
  two-cycle read.
* The sequencer asks for one lease at a time and releases it with the
  lease number of its grant. The request lane therefore takes a release as
  current while a granted hold of the sequencer stands, and a hand-off as
  current because only a current write-back hands off, and compares no
  lease number itself.
* A request for a record cannot enter the second stage while either
  lane's second stage, the hand-off or the follow-up register holds that
  record, or while a write-back for it is offered in the same cycle. A
  write-back waits in the same way while the request lane's second stage,
  the hand-off or the follow-up register holds its record. A fetch that
  meets the write-back of its record is therefore taken after it, and a
  recall for a waiter that arrives during the read leaves after the grant.

A queue head and the waiter links are written in the cycle after the
operation that changes them (a grant to a waiter, an insert or a drain
step), from registers that it loads, so the head reduction and the search
for the new waiter's place end in registers rather than in the write
enables of every entry.
The waiter's own entry (record and ``seq``) and its valid bit are written
in the operation's cycle, because an insert for another record compares
them. Only the second stage reads a head or a link for its own record, and
by the rule above the next operation on that record reaches the second
stage two cycles after the last one at the earliest. A drain reads the
links from the follow-up register's position in the queue, and starts
only from a release or write-back, which changes no link. A grant to a
waiter or a drain step reads the popped waiter's link in its own cycle and
loads it as the new head, because the last link write to that record has
landed by then.

The record of a write-back, unless the write-back frees it, is stored into
a free entry of the four-entry write buffer in the cycle it is taken, and
the entry is reserved until the lease check. A current record is written
from the write-back lane's second stage when its bank holds no older entry
and is not read in that cycle, and is queued otherwise. Each bank writes its
oldest queued entry in a cycle in which it is not read, so both banks can
be written in one cycle. Entries of one record share a bank, so they are
written in order. The first request source claims its bank for the read
whether or not it is taken, so a fetch that waits for the write-back of its
record keeps that write queued. A read of a record whose write is queued
returns the newest entry for it. An entry that the request lane's second
stage reads, by this bypass or for a hand-off, is not refilled until that
stage has left. A read that cannot bypass waits for a free entry, so a
full buffer always drains. An entry filled in cycle t is free again in t+2
when its bank is not read in t+1, and in t+3 when it is read in t+1 but
not in t+2. Three entries therefore let a write-back enter in every cycle
while no bank is read two cycles in a row, and the fourth is free for a
fetch that cannot bypass.

Top units
---------

``distributor``
   Port flop, hash, sequence numbers, the descriptor queues for each slice
   with their credits, the matching of chunk records to descriptors in
   order, and the broadcast beat with a lane mask for each slice. A beat
   waits until every slice that it feeds has room.

``xbar``
   One crossbar channel of a given width: four sources, four
   destinations, round-robin arbiters with credits and registered outputs.
   The top has four: fetch, answer, response and write-back.

``verdict_collector``
   A 64-entry reorder buffer indexed by sequence number that releases
   verdicts in arrival order. A full buffer lowers only ``desc_ready``.

``axi_slave``
   The AXI4-Lite slave on ``clk_axi``.

``reg_file``
   Registers, counters and the epoch timer on ``clk``.

``sat_top``
   Ports, reset synchronizers and the four slices.

Clocking and resets
-------------------

``clk`` runs at 937.5 MHz (1066.67 ps), 1.5 times the 625 million chunks a
second that each slice sees from 400 Gb/s of 20-byte chunks. ``clk_axi`` is
``clk`` divided by two outside the block with rising edges aligned, and is
timed together with ``clk``. Only the AXI4-Lite slave runs on it. The
register file is on ``clk``, so every register transfer between the two
clocks is a single-cycle path of one of them and needs no synchronizer.

Both resets are synchronized at the top by ``sync_cell`` and used
synchronously, because the ASAP7 scan flops have no asynchronous reset.
Each slice registers the synchronized ``rst_n`` once at its port. Clock
gates are ``clock_gate`` wrappers around the ICG cell, with their test
enable on ``scan_en``.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and every clock
runs at 10 ns. Each slice has four chains and the top two, one for each
clock, so the top has 18 scan inputs and outputs.

Latency
-------

The budget for a one-chunk packet, from the descriptor's transfer at the
port to ``verdict_valid``, is 15 of the 20 cycles that the requirements
allow.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - port flop
     - 1
   * - hash and sequence number
     - 1
   * - to the slice's port flop
     - 1
   * - index read
     - 1
   * - compare
     - 1
   * - fetch request through the spine
     - 2
   * - home read
     - 2
   * - response through the spine
     - 2
   * - walk
     - 1
   * - verdict to the collector
     - 2
   * - output flop
     - 1
   * - total
     - 15

A packet that hits a slot that already holds its record skips the fetch,
the home read and the response. The walker takes one record a cycle, and
with it up to three address records of the same packet that follow it,
adds and deletes in any order. Each further chunk therefore adds one cycle.
Up to three address records after a chunk add none, and each further group
of up to four adds one. A one-chunk packet with up to seven address
records of either kind meets the bound with two cycles to spare (see
"Measured against the plan"), so up to eleven fit.

Sizes
-----

**Record slots.** A slot is taken in the attach cycle, which also offers
its fetch. The fetch crosses the spine in 2 cycles, the home reads in 2,
the grant crosses back in 2 and reaches the slot in the next cycle, the
walk takes 1, and the write-back leaves in the cycle after the walk, 9
cycles after the take. The slot can be taken again in the tenth cycle, so
at one packet a cycle of distinct associations on one slice ten slots are
in use at once, and we use ten. There is no spare slot. A fetch that waits
at the home, in the spine or behind a recall keeps its slot longer, and the
slice then takes fewer than one packet a cycle.

**Chunk buffer.** A slice keeps walking while the next packet's record is
on its way, so the buffer must hold the records that arrive during a
record round trip (8 cycles at one chunk a cycle), one more beat of four,
and the four cycles of the credit loop back to the distributor. That gives
16, the default of ``DEPTH``. A shorter buffer costs the slice its chunk a
cycle.

**Index.** 256 sets of four ways in each slice give 4,096 keys for 2,048
associations, two keys per association on average. The 72-bit key, the
11-bit association ID, the open bit and the 32-bit handshake tag fit one
128-bit entry.

**Records.** 512 records in each home, in four macros of two banks. The
record's 256 bits are used in full.

**Restart entries.** A pending restart needs two more tags than the record
holds, so its entry stays in the walker of the key's index slice, where
every packet of the key is walked. An entry is 141 bits (key, direction,
two tags, a flag for the INIT ACK, epoch and valid bit). Four entries cost
564 flops in each slice. A restart handshake takes a few round trips, far
less than the two epochs after which an entry is free, so four entries are
exhausted only when four restarts on one slice's keys overlap.

Floorplan
---------

The partition is 226 x 235 um with the spine to its east. The plan began
at 150 x 235 um. The first placement needed 70.8% of that core against the
52% target, because the partition synthesizes to about 2.7 times the
cells of the estimate (see "Measured against the plan"), so the partition
was made wider and kept its height. Placed cells and taps take about
13,100 um2, the clock tree, hold buffers and repair about 15% more and the
pipelining about 5%, which gives about 15,800 um2. At 52% with the macros'
11,236 um2 that needs (15,800 + 11,236) / 0.52 = 52,000 um2 of core, about
226 x 235 um. The record
macros stand in a row of four along the north edge (MY) and the index
macros in a row of four along the south edge (R180), so that both rows
have their pins to the east and their read data towards the band between
them. An 8 um channel runs east of each macro. The band holds the record
slots, the chunk buffer and the walker. The east strip holds the port
flops, the home's request logic and the sequencer.

Every partition pin is on the east edge, between about 124 and 232 um from
the bottom, which is the part that faces the spine in the lower copies.
The partition has 1,774 pins (the partition port table of the interface
note). Over 108 um that is 16.4 pins a micron, against 36.4 horizontal
tracks a micron on M4 (48 nm pitch) and M6 (64 nm pitch) together.

The die is 590 x 486 um with a notch of 118 x 121.5 um at bottom center
for the classifier, a fifth of the width by a quarter of the height. The
width follows from the partition: two partitions of 226 um, 4 um at each
die edge and 6 um at each side of the spine give 472 um, which is four
fifths of the die. The partitions sit 4 um from the die edge, 8 um
apart vertically and 6 um from the spine, which is the middle fifth of the
die above the notch. ``u_slice0`` and ``u_slice1`` are left of the spine
in R0, ``u_slice2`` and ``u_slice3`` right of it in MY, so that every copy
faces the spine with its pin edge. Ingress enters on the notch's top edge,
verdicts leave on the top edge above the spine, and AXI4-Lite enters on
the left edge at the channel between ``u_slice0`` and ``u_slice1``.

Power
-----

The static IR-drop budget of 3% per rail is split into 0.5% in the slice
and 2.5% at the top, because the drops of the two levels add. Each SRAM
macro is taken at 5 mW. The partition's grid runs on M1 to M6 with its
pins on M6. The top's grid continues to M9, with M8 and M9 for power only,
and is fed over each bump's footprint on M9.

Partition port budgets
----------------------

The budgets count from the mean clock arrival at the registers, against
the 1066.67 ps period less 32 ps of uncertainty. Every partition input ends
at a port flop and every output comes from one, so the spine keeps most of
each cycle. The spine's flop takes about 80 ps from its clock to its
output, and a buffered wire costs about 0.5 ps a micron, so 500 ps covers
the about 345 um from the spine's middle to the farthest pin of a slice.

.. list-table::
   :header-rows: 1

   * - ports
     - constraint
     - the slice keeps
     - the spine keeps
   * - ``desc_``, ``chunk_``, ``*_rx_``, ``cfg_``, ``rst_n``, ``scan_in``
     - input 500 ps (0 ps hold)
     - 535 ps, pin to port flop
     - 500 ps, its flop to the pin
   * - ``*_tx_ready``
     - input 650 ps
     - 385 ps, ready to the enables of up to 290 ``tx`` flops
     - 250 ps for valid to leave the slice, 400 ps for the wires there and
       back and the arbiter
   * - every output
     - output 817 ps (0 ps hold)
     - 250 ps, clock to pin
     - 785 ps, pin to its flop

The crossbar ready loop is thus 250 ps out of the slice and 400 ps in the
spine, the 650 ps that the plan allows. Mirroring (MY) changes x only, so
every pin keeps its height on the spine-facing edge and each budget holds
in both orientations. Only the R0 placement has been timed. In the
``shift`` mode every port has 3 ns each way.

Protocol model checking
-----------------------

The record lease protocol is the block's main hazard, so we checked it
with two small Murphi models. The message model holds only the protocol's
messages, and a message that arrives in a state that does not expect it is
an error. The cycle model steps the slot, home and index pipelines of two
slices clock by clock, with the ingress beat and the crossbar credits. Both
check single ownership, latest data, per-pair order and deadlock, and the
smaller runs also check that every packet is walked in the end. ``make
model`` runs them outside CI. The properties, the runs and the
counterexamples are given in the model write-up, "Record lease protocol:
model checking".

Every rule of the record lease protocol and of "Record slots and home" is
in the models where they cover it. For each rule below, a variant of the
model without it fails.

.. list-table::
   :header-rows: 1

   * - rule
     - model
     - failure without it
   * - every grant names the oldest waiter still queued
     - message
     - both walkers wait and no recall is sent (design review, cases 1
       and 22)
   * - a holder walks no packet younger than its waiter that it has not
       begun under this lease
     - message
     - each of two slices keeps the record that the other's walker waits
       for
   * - a waiting slot drops recalls (the home's lease check alone is not
       enough)
     - message
     - two slots hold one record (design review, case 2)
   * - a recall for a grant still in the SRAM read joins the grant
     - cycle
     - the recall overtakes the grant and is dropped, and with a full chunk
       buffer both slices hang (design review, case 27)
   * - updates take the index macros ahead of lookups
     - cycle
     - the sequencer's insert waits behind a lookup that waits for the
       sequencer's slot (design review, case 7)
   * - a stalled walk gives the record up
     - cycle
     - a lease is held while its chunk waits behind a full chunk buffer
       (design review, case 3)
   * - reads see the write buffer
     - cycle
     - a grant carries the data from before the last write-back

The models leave out the following.

* The message model has no index, misses or allocation, no ``not
  allocated`` answer, no sequencer, scrubber or credits. Its runs have two
  or three slices, two records and four or five packets.
* The cycle model has no index contents (hits, misses, set conflicts and
  the set-hazard bypass), no allocation, deletes or teardown, no scrubber,
  verdict path, reorder buffer or resets. It has two slices with at most
  two slots each, two-entry chunk buffers, two-lane beats and at most one
  sequencer job a run. Each of its homes holds one record, so every read
  and write of a home falls in one bank, and the write buffer writes at
  most one entry a cycle.
* Every packet in both models has two chunks, and liveness is proved only
  at four packets in the message model and three in the cycle model.
* A crossbar transfer in the cycle model takes three cycles, one more than
  the budget. This moves every collision by a cycle and adds no stall.
* Both models use two-bit lease numbers. In both, a slot that changed
  nothing releases without data and the home grants the next waiter
  through an SRAM read, whereas every write-back of the design carries the
  record.

The design differs from the models in three rules of the lease
protocol, and these differences are not model-checked.

* The models carry the oldest waiter in the grant's waiter field. The home
  of the design sends it as a recall in the cycle after the grant, on the
  same ``rsp`` channel, and a fetch for a record whose grant is still in
  the home waits until the grant has left. Every recall therefore reaches
  its slot after its grant, which is the property that the cycle model's
  case 27 needs.
* The models keep one slot per record in a slice. The design opens a
  second slot for a packet younger than the waiter of a recalled holder.
* The models let a holder finish a packet begun under its lease. The
  design gives the record up at the next chunk boundary of a begun packet
  that is younger than the waiter.

The testbench runs the eight lease cases against the design, but the
models have not been rerun with these three rules.

The model write-up also lists eight cases for the testbench, one for each
counterexample, that force the same message orders at the ports.

Measured against the plan
-------------------------

The latency budget was drawn up before the units were written. The first
RTL (commit 1f43e8c) measures 18 cycles for an uncontended one-chunk
packet, counted to the verdict's transfer. The index unit takes three
cycles from its port flop to a lookup result (issue, match, decide)
against the two of the budget, and the slice's other units match their
shares. Pipelining for the clock added a compare stage ahead of the slot
attach (commit 9aafec6), which registers the lookup and the slots'
matches. The attach cycle also offers the fetch. The walker loads its
record and descriptor a cycle ahead from the slot, with forwarding, and
writes the slot a cycle after the walk, so neither adds a cycle.

In the workload run at cd19a67, the worst one-chunk packet alone on an
idle design takes 18 cycles from the descriptor's transfer to the rise of
``verdict_valid`` (``latency_cycles``). The packets timed are DATA, INITs,
INIT ACKs and ASCONFs with up to seven address records, adds and deletes
in any order, and the worst is an INIT with four.

The partition synthesizes to 81,536 cells at commit fcc2477, 70,098 of
them without buffers and ties, with 20,175 registers (size check of the
sign-off command, at most 78,000). That is 2.7 times the estimate of
26,000. The ten 256-bit slots with their read and write ports (28,498
cells) and the home with its 41-entry lock table (20,848) make up three
fifths of it. Register arrays are read through one-hot selects, most
register groups load behind clock gates, and a few wide registers are held
inverted, because the kit's flops have only an inverted output. The
chunk-buffer depth stays at 16, because the buffer is about 7,000 cells and
no depth from 12 to 20 comes near the estimate. The outline above was
sized from the 69,673 cells without buffers and ties of commit 9aafec6.

The descriptor queue of each slice holds eight descriptors, and the
distributor starts with eight credits for each slice. The chunk buffer
holds ``DEPTH`` records in four banks behind a window of four registers,
which holds the four oldest records in stream order, so the walker reads
each record it may take from a register. The distributor starts with
``DEPTH`` credits. Up to four records leave the buffer in a cycle, but
their credits return one a cycle, so the distributor never counts fewer
records than the buffer holds.

RTL freeze
----------

The RTL is frozen at commit fcc2477, from which the partition's layout is
built (``slice-final-13``); the top's layout on it is still to be built.
Against the first freeze (3d34dad) it mends design review cases 16 and 28,
24, 26 and 29, and 30, and the unnamed tag of the tag rule, with the
home's, slots' and walker's paths restructured for timing (design review
case 31), and it cuts the partition for the sign-off's size check with no
change at its ports. Its home has a four-entry write buffer, and its
walker takes adds and deletes in any order in a group. From fcc2477 on, an RTL change needs a reason
from a report, a review or a failing test, and its commit message names
that reason. These reasons stand at the freeze, and each may call for a
change:

- The top missed setup at SS by 30.9 ps on paths from one slice's request
  or response output, through a crossbar's arbitration, to another slice's
  ready input in the same cycle, on the first freeze's layout (sign-off
  report of ``top-signoff-4``). Meeting it needs a registered ready in the
  crossbars.
- A slot's recall check compares the lease number only, so a recall from
  one home can reach a slot that holds another home's record under an
  equal number (runs/bench.rst, "The slot's recall check").
- The slots share one chunk-wait signal, so a recalled slot can give up
  its record on another slot's stall. This was found by reading the RTL
  and has not been checked by a run or a model.
