Testbench and mutants
=====================

``signoff run signoff/sat_top.toml --only lock,design,bench`` on commit
1f43e8c passed all eleven runs of that time in 39 s of simulation. The workload run
printed::

    FIGURE packets_per_kcycle 1000
    FIGURE slice_chunks_per_kcycle 1000
    FIGURE hot_packets_per_kcycle 1000
    FIGURE latency_cycles 18

The first mutation run (``--only mutants`` on ``sat_slice``) could not
start: with no mutant on, the workload run failed on the RTL as Yosys reads
it. The walker wrote a handle through a part-select whose start depends on
a variable, and Yosys writes that as a select with a negative start, which
Verilator 5.046 simulates wrongly (IEEE 1800-2017, clause 11.5.1, keeps the
bits that fall inside the vector). The two selects were rewritten as one
fixed select per place, proved equal by a Yosys equivalence check, and the
run then started.

The second run (commit 630562a) caught 22 of 30 mutants over all modules
(85% needed) and 12 of 20 in control logic (70% needed). The survivors are
in the slot attach and recall logic, the home's lock-table gates and lease
counter, the sequencer's scrub start and the walker's address-change
decode. They need directed tests, and stand in ``signoff/pending`` until
then.

The bench then grew to twelve runs (commit of this record): the contention
run gained commuting address additions from two slices, and a ``mixed`` run
of random association lifecycles was added. Eleven runs pass and
``contention`` fails::

    BENCH FAIL UPDATE_COUNT[1] (084) reads 00000001, expected 00000000

Three ASCONF additions to one association, released within three cycles
through two slices, gave 6 inserted and 4 present answers where the
specification gives 6 and 0: a sequencer job inserts pairs that another
packet gained. The verdicts are right, only the update answers and their
counters differ. The fix went into the slots' job hand-off in commit
d94de21, and ``contention`` has passed since.

Two more measurements, printed as plain lines by the workload run and not
held to a goal: one-chunk packets of distinct associations all on one
slice give 767 packets a kilocycle with records at other homes and 500
with 16 associations at the local home, against the one packet a cycle
that design review finding 16 expects of ten slots. That is open too.

Directed cases for the partition survivors
------------------------------------------

The mutation run on commit 9aafec6 caught 28 of 30 mutants over all
modules and 14 of 20 in control logic, which meets the control bar
exactly. We read each of the eight survivors against the specification and
added a case to an existing run wherever the survivor changes an outcome at
the ports. Every case was first run on a copy of the RTL, kept outside the
repository, with the mutation applied by hand. A drawn mutant can act on
one slot of ten, so the slot cases run once for each slot of slice 0 and
were checked with the mutation on each slot in turn.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - case that catches it
   * - 22 (all)
     - The pause of a slot whose walk stalls with a waiter is never set.
       The slot fetches again at once and takes the record back before the
       waiter, whose chunk came in the beat of the stalled chunk, has
       walked.
     - ``long_packets``, lease_pause: a COOKIE ACK from slice 1 must be
       walked before the SHUTDOWN that follows the stall at slice 0
   * - 24 (all)
     - ``following_later[10]`` stuck at 0. With the slot queue wrapped, a
       recalled holder judges its next packet by a younger one and gives
       the record up before an attached packet older than the waiter.
     - ``long_packets``, lease_keep_order: the SHUTDOWN in queue entry 10
       must be walked before the waiting COOKIE ACK
   * - 91 (control)
     - In the logic of ``slot_init``, one slot takes its ``SLOT_RELEASE``
       branch in every state but free and holding. A slot that dies on a
       full store keeps its INIT match when it frees.
     - ``exhaustion``: an INIT refused for the full store and retried once
       its slot is free must be refused again. With the mutation the retry
       attaches to the free slot and the watchdog ends the run.

The remaining five change no outcome that the ports can show.

* 90 sets ``read2`` to 1, so a request held in the home's second stage
  reads its record again even when it needs no read. The extra read is not
  used, and it only delays a drain of the write buffer on that bank while
  the stage is held. With the mutation on, the contention run of commit
  bc5c877 took 18,773 cycles instead of 18,701 and passed. The bench could
  see it only as a small loss of throughput under write-back pressure.
* 94 inverts the turn of the shared ``wb`` transmit flop. While the flop
  takes a message every cycle the last winner keeps the turn, so write-backs
  and sequencer updates of one slice are taken in another order, and no
  message is lost. The specification sets no order between the two. The
  only bound that a delayed update could reach is the 64 cycles after which
  a packet must see the index updates. A monitor in the copy of the RTL,
  with our own version of the mutation, measured the longest wait of an
  update at slice 0 over the twelve runs as 8 cycles, against 2 without.
* 95 writes ``KIND_TEARDOWN`` into ``engine_kind`` in every cycle without a
  start and holds it at a scrub start. The pair compare reads the register
  only in the cycle after a start, and a scrub start always follows a cycle
  without a start, so every compare sees the same kind.
* 104 lets a write-back or release of another lease start the drain of the
  waiter queue. The slots write back only under their current lease and the
  sequencer's hold is never recalled, so no such message reaches a home from
  the four slices. The spine at the partition's ports could send one, which
  is why the proof cannot replace it.
* 108 toggles bit 6 of the home's lease counter in every cycle without a
  grant. Lease numbers are only compared between copies of one grant's
  number. A recall for an ended lease reaches its slot ahead of that slot's
  next grant from the same home, on the same channel, and is dropped there,
  so no comparison changes.

Two further cases check behaviour that the drawn mutants do not reach but
hand-made variants of them do. In ``duplicate_init`` an INIT with another
tag follows an INIT on each slot of slice 0 while that slot waits for its
index insert, and must give ``init_collision``. This fails when the slot
loses its INIT match on entering its write-back. In ``contention`` a fetch
waits in the home's second stage behind the not-allocated answers of an
ABORT with three waiters, with an allocation behind it, and its grant must
still carry the record. This fails when ``read2`` is loaded in every cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all (85% needed)
     - 28 of 30 (9aafec6)
     - 30 of 30 (eedeb19)
   * - mutants caught, control (70% needed)
     - 14 of 20 (9aafec6)
     - 15 of 20 (eedeb19)
   * - cycles of the twelve runs
     - 159,068 (001d4c4)
     - 171,270 (eedeb19)
   * - simulation time of the twelve runs (at most 40 s)
     - not measured
     - 27.1 s (eedeb19)

``signoff run signoff/sat_top.toml --only lock,design,bench`` on commit
eedeb19 passed all twelve runs. The new cases add 4,298 cycles to
``contention``, 2,992 to ``duplicate_init``, 2,680 to ``long_packets`` and
2,232 to ``exhaustion``.

``signoff run signoff/sat_slice.toml --only mutants`` on the same commit
took 896 s at ``-j 3`` and reported::

    PASS  mutants      2 of 2 items passed, 896 s
    100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Mutants 22 and 24 were caught by ``long_packets`` and 91 by
``exhaustion``. The five survivors are those above. The hand-made
mutations were checked only on the copy of the RTL, and neither the gate
netlist nor coverage was run for this change.

Top-level mutants
-----------------

``signoff run signoff/sat_top.toml --only mutants`` on commit 001d4c4
(RTL of 9aafec6) caught 26 of 30 mutants over all modules (86.7%, 85%
needed) and 16 of 20 in control logic (80%, 70% needed), with one more
proved equivalent. The bar over all modules is met with one mutant to
spare. The eight survivors were not yet read against the specification:

- 16: ``holder_slice2`` bit 0 stuck at 0 in the home (``record_home.sv``
  line 534)
- 17: bit 4 of ``free_entry`` stuck at 0 in the home (line 571)
- 18: the reset condition of the index unit's ``answer_pending`` inverted
  (``index_unit.sv`` line 487)
- 30: ``attached_next[6]`` stuck at 1 in the slots (``record_slots.sv``
  line 795)
- 99: bit 6 of the home's ``predecessor`` distance stuck at 1 (line 64)
- 105: ``grant_new || grant_waiter`` stuck at 0 in the home's lease
  advance (line 695)
- 108: the slots' ``attach_valid`` reset stuck at 1 (``record_slots.sv``
  line 189)
- 109: ``assoc_match[3]`` stuck at 0 in the slots (line 233)

This run was made before the directed cases above were added. A second
run on commit 886c843, with those cases, caught the same 26 and 16 and left
the same eight survivors.

Directed cases for the top-level survivors
------------------------------------------

We read the eight survivors against the specification and added a case
wherever a survivor changes an outcome at the ports. Each case was first
run on a copy of the RTL, kept outside the repository, with the mutation
applied by hand to the drawn instance. The lock entry of 16 and 17 and the
waiter of 99 were read from the mutated netlist of the run, because the
mutants of a loop name only its line.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - case that catches it
   * - 16 (all)
     - At home 0, a recall for the holder in lock entry 17 goes to slice 0
       or 2 when the holder is on slice 1 or 3. The holder never learns of
       its waiter, keeps the record through its stall and walks a younger
       packet of its own slice first.
     - ``long_packets``, lease_recall_route: a COOKIE ACK waiting at slice 2
       must be walked before the younger SHUTDOWN at the holder's slice,
       with the holder on slice 1 and on slice 3 and its lock in entry 0 and
       entry 17. With the mutation the COOKIE ACK gets ``bad_state``.
   * - 17 (all)
     - At home 1, once entries 0 to 16 of the lock table are held, a grant
       takes the held entry 16 below the lowest free one. The lease held
       there is lost, and its holder's write-back is dropped.
     - ``exhaustion``, home_pressure: the forty holders at each home now
       walk a SHUTDOWN, and a COOKIE ACK on each association afterwards
       must get ``bad_state``. With the mutation one is accepted.
   * - 99 (control)
     - At home 3 a new waiter that belongs right after waiter 3 (slice 0,
       slot 3), when that waiter has a successor, is linked nowhere and is
       never granted.
     - ``long_packets``, lease_insert_between: the refetch of a holder that
       gave its record up joins the queue between two waiters, with the
       first of them on each slot of slice 0 in turn. With the mutation the
       watchdog ends the run.
   * - 109 (control)
     - Slot 3 of slice 0 never matches a lookup by association, so a packet
       whose record that slot holds takes a slot of its own, fetches, and
       waits for the holder's write-back.
     - ``workload``, attached_latency: two packets of one association in
       consecutive cycles, on each slot of slice 0, must both meet the
       20-cycle latency, because the second attaches to the first one's
       slot and skips the fetch. With the mutation it takes 28 cycles.

Four survivors change no outcome that we could show at the ports.

* 30 keeps slot 6 of slice 3 dead once the slot has died. Only the state
  register is mutated: the slot's match flags are cleared as in the design,
  so no packet attaches to the dead slot, and slice 3 works with nine slots
  until the next reset. That costs throughput only when ten records are
  needed at slice 3 at once. Our hand-made mutation also kept the flags,
  and the new ``exhaustion`` case caught it: an INIT refused on each slot
  of slice 3 for a full store at home 3 is sent again after an ABORT has
  freed a record there, and must be accepted. With that variant the retry
  attached to the dead slot and got ``no_record``. We read the drawn
  mutant in the mutated netlist only after the mutation run, which it
  survived. The case stays, because it checks that a refused INIT leaves
  no trace in its slot.

* 18 removes the limit of two outstanding answers in the index unit of
  slice 2, so an answer is lost when a third is decided while the
  two-entry answer register is full and held back. The index unit takes
  two cycles for each update, because an update's read and write use the
  same macro port, so answers are decided at most every other cycle. The
  answer transmit flop is held back only when another index unit answers
  the same sequencer in the same cycle, and the round-robin arbiter holds
  one answer back for three cycles at most. In nine runs of the earlier
  bench, probed in the copy of the RTL with the mutation on, no index unit
  ever had an answer held back. We added a phase to
  ``teardown`` in which sixteen associations, four walked at each slice,
  each replace three remote handles in one ASCONF and are then aborted,
  with two pairs of each association at every index slice. The answers
  of the four sequencers then meet at the spine, and slice 2's answer
  transmit was held back in 17 cycles of the run, but with the mutation on
  its answer register never held two answers, and the run passed. The
  phase stays in the bench, because it checks the update counts of four
  sequencers working at once.
* 105 stops the lease counter of home 3, so every grant there carries
  lease number 1. A slot only compares the lease number of a recall, and a
  recall for an ended lease reaches its slot ahead of that slot's next
  grant from the same home, on the same channel, and is dropped there. A
  home only compares the number of a write-back or release, and no slot or
  sequencer sends one for an ended lease. No comparison changes. With the
  mutation on, ``long_packets``, ``contention`` and ``exhaustion`` passed.
* 108 takes ``attach_valid`` of slice 1 out of reset. During the reset the
  slot queue is empty and every slot is free, so the attach register takes
  the index unit's lookup, which the reset has cleared, from the second
  cycle of the slice's reset on. Every reset of the specified length
  clears it. With the mutation on, ``resets`` (seeds 1 and 2) and ``axi``
  passed.

The figures below come from ``signoff run signoff/sat_top.toml --only
lock,design,bench`` and ``--only mutants`` (at ``-j 2``) on commit 2f31e6f.
The bench passed all twelve runs. The machine was shared with routing runs,
so the run times are longer than those of eedeb19 for the same work.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all (85% needed)
     - 26 of 30 (886c843)
     - 28 of 30, 93.3% (2f31e6f)
   * - mutants caught, control (70% needed)
     - 16 of 20 (886c843)
     - 18 of 20, 90% (2f31e6f)
   * - cycles of the twelve runs
     - 171,270 (eedeb19)
     - 194,804 (2f31e6f)
   * - simulation time of the twelve runs (at most 40 s)
     - 27.1 s (eedeb19)
     - 32.8 s (2f31e6f)

The mutation run reported::

    PASS  mutants      2 of 2 items passed, 1899 s

Mutants 16 and 99 were caught by ``long_packets``, 17 by ``exhaustion``
and 109 by ``workload``. The new cases add 1,286 cycles to ``workload``,
2,396 to ``teardown``, 13,092 to ``exhaustion`` and 6,760 to
``long_packets``. The store fill at home 3 takes most of the
exhaustion share. The survivors are 18, 30, 105 and 108, read above. ``make
coverage`` on the same commit passed with 99.0% of lines and 97.7% of
branches in the partition and 100% of both in the top. The gate netlists
were not simulated for this change.

Draw after the RTL changes of 3d34dad
-------------------------------------

The RTL changes of 3d34dad (the sequencer's constant bits, the chunk
buffer's rings) changed the top's draw. ``signoff run signoff/sat_top.toml
--only mutants`` in a dry run of CI on 01601bd caught 28 of 30 mutants
over all modules (93.3%) and 17 of 20 in control logic (85%, one more
proved equivalent), with survivors 18, 30, 104, 107 and 110. From their
descriptions, 18 and 30 are the mutants read above, 104 (the home's
``lease_advance`` in slice 3) and 107 (``attach_valid`` of slice 1 taken
out of reset) look like the earlier 105 and 108, and 110 (``limit_load``
of slice 0 with ``distance != 7'd0 && !distance[6]`` stuck at 1 in
``record_slots.sv`` line 672) is new. None of the three has been read
against the specification or has a directed case; they stand as listed
survivors. The partition's draw is unchanged: the sign-off run
``slice-signoff-6`` caught 30 of 30 and 15 of 20, with survivors 90, 94,
95, 104 and 108 as above.

Mutant 110 of the top's draw
----------------------------

Mutant 110 makes the age comparison in the slots' ``limit_load`` always
true. The mutated netlist places it on slot 5 of slice 0. A recall that
reaches that slot under its lease after an earlier recall then always
replaces the holder's waiter, whereas the design keeps the older of the two.
With a younger waiter in its place, the holder would walk attached packets
that are younger than the first waiter ahead of it.

We read it against the specification (interface, Record lease protocol) and
found no sequence of packets at the top's ports that brings this about, so
no case was added. The reasons are these.

* A home sends a recall under a lease in two cases only. One follows the
  grant and names the oldest waiter still queued, and another is sent when
  a queued fetch becomes the oldest waiter. Every later recall of a lease
  therefore names a waiter older than all earlier ones, and the last waiter
  named is also the oldest.
* The grant's recall waits in the home's follow-up register, which holds the
  second stage, so no later recall of that lease can leave the home ahead
  of it. A crossbar source sends one message at a time and the slots take
  responses without a queue, so recalls reach the slot in the order in
  which they left.
* At most 64 sequence numbers are in use, and they are freed in order. A
  queued waiter and the holder's current waiter are both unfinished, so the
  seven-bit comparison orders them exactly.

The removed comparison is thus true in every cycle in which it is read, and
the mutant is equivalent in the assembled top. At the partition's own ports
a younger recall could arrive, so this holds for the top only.

We applied the mutation by hand to a copy of the RTL kept outside the
repository, once on slot 5 of slice 0 and once on every slot of slice 0. A
monitor in the copy counted, on every slot of the four slices, the recalls
that arrive under a lease already recalled, and those among them that name
a waiter not older than the current one.

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - twelve runs
     - later recalls
     - with a younger waiter
   * - unmutated
     - pass
     - 206
     - 0
   * - slot 5 of slice 0 mutated
     - pass
     - 206 (7 on that slot)
     - 0
   * - every slot of slice 0 mutated
     - pass
     - 206 (55 on slice 0)
     - 0

The logs of both mutated builds, less their run times, are identical to
those of the unmutated one. Twenty more ``mixed`` runs (seeds 4 to 23) on
the build with every slot of slice 0 mutated gave 117 later recalls, none
with a younger waiter, and logs identical to the unmutated build's.

The sign-off runs below are on commit c2374e0, whose RTL and testbench this
record leaves unchanged. ``--only lock,design,bench`` passed all twelve
runs in 194,804 cycles, with 15.4 s of RTL simulation as the command
reports it (21.9 s as the sum of the runs' own wall times). ``--only
mutants`` at ``-j 2`` reported::

    PASS  mutants      2 of 2 items passed, 1698 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are 18, 30, 104, 107 and 110, the same as in the draw above.
Mutant 110 stays a survivor, because the command's two proofs for it
ended without a result and no run can catch it. 104 and 107 are read in
the next section. Neither the gate netlists nor coverage was run
for this record.

Mutants 104 and 107 of the top's draw
-------------------------------------

``signoff run signoff/sat_top.toml --only mutants -j 2 --out build/mut`` on
commit 2e1bfd6 took 1,796 s and drew the same survivors as before
(18, 30, 104, 107 and 110). Its ``mutants.csv`` names the two mutants as
follows.

- 104 (control): ``record_home.sv`` line 695, ``grant_new || grant_waiter``
  stuck at 0 in ``execute2 && (grant_new || grant_waiter)``, in the logic
  of ``u_slice3.u_home.lease_advance``. The lease counter of home 3 stays
  at 0, so every grant and every sequencer hold that home gives carries
  lease number 1.
- 107 (control): ``record_slots.sv`` line 189, the slice's reset stuck
  inactive in ``if (!rst_n) begin``, in the logic of
  ``u_slice1.u_slots.attach_valid`` only. The attach register of slice 1
  keeps loading ``lookup_valid`` while ``attach_advance`` is high, in reset
  as out of it, and ``attach_stale`` still resets.

These are the mutations of the earlier 105 and 108. The command's proofs
for both ended without a result. We read them against the specification
(interface, Record lease protocol and Resets).

Mutant 107 changes no outcome at the ports.

* ``lookup_valid`` is the index unit's ``result_valid[0]``, which resets.
  In the slice's second reset cycle the slot queue is empty, every slot is
  free and ``attach_stale`` is 0, so ``accept`` equals ``attach_valid`` and
  ``attach_advance`` is 1. The register then takes ``lookup_valid``, which
  is 0, and holds 0 until the reset ends. The specification's shortest
  ``rst_n`` is 8 cycles, and the slice's own reset lasted 8 cycles in
  every reset of the bench.
* ``lookup_ready`` is ``attach_advance``, which is 1 from the second reset
  cycle on with or without the mutation, so the index unit sees no change.
* A mutated ``attach_valid`` that is still 1 in the second reset cycle
  makes one accept there, with the stale lookup of the attach register.
  It writes only registers without a reset: queue entry 0, the compare
  flags and, if the lookup needs a slot, the association, allocate flag,
  ``seq`` and key of slot 0. Every one of them is written again
  when a packet takes that slot or entry after the reset, before anything
  reads it under a valid, and the walker's idle descriptor reaches no port,
  because the verdict collector reads a slice's verdict data only with its
  valid.

We found a sequence in which mutant 104 changes what the ports show, so
it is not equivalent at the top, although no run has reached it. The lease
number is compared in two places.

* The home compares it on a write-back or release. A slot writes back only
  the lease that it holds, and a lease ends only with its holder's
  write-back or release, so every write-back reaches its home under the
  current lease, with or without the mutation. A sequencer release after a
  refused hold names a record that a slot holds, and
  ``(writeback_valid || lock_slot == SEQUENCER_SLOT)`` drops it either way.
* A slot compares it on a recall. It compares the lease number only, not
  the record index that the recall carries. The reading of 105 above held that a
  recall for an ended lease reaches its slot ahead of that slot's next
  grant from the same home. That holds for the same record but not for
  another record of the same home, because a fetch can overtake the
  write-back that its slice sent earlier.

The window at home 3 is this.

#. Slot ``s`` of some slice holds record ``r`` of home 3 under lease
   ``L``, finishes its packets, writes back and is free again.
#. A packet of another association whose record ``r'`` is also at home 3
   takes slot ``s`` once it is free and fetches ``r'``.
#. The write-back of ``r`` waits in the write-back channel, for example
   behind index updates at the head of slice 3's write-back receive queue,
   which the index unit takes every other cycle. The fetch of ``r'``
   reaches the home first and is granted under lease ``L'``.
#. Before the write-back of ``r`` arrives, a fetch for ``r`` from another
   slot becomes its oldest waiter, and the home sends slot ``s`` a recall
   that names ``r`` and lease ``L``. It arrives after the grant of ``r'``,
   on the same channel.

In the design ``L'`` differs from ``L`` and slot ``s`` drops the recall.
With the mutation both are 1, and slot ``s`` takes the recall as one for
``r'``. It then gives ``r'`` up before a packet younger than the waiter
of ``r``, or opens another slot for such a packet, and the record makes a
round trip that the design does not make. The protocol keeps the order
of each pair through a recall, so the outcomes stay those of the design,
but verdicts and readies come later. The bench does not reach this window.
A case would need the write-back to home 3 held back by about four cycles
more than the fetch behind it, and a third fetch timed into the gap, and
we have not written one. Mutant 104 stays a survivor.

We applied each mutation by hand to a copy of the RTL kept outside the
repository, on the drawn instance only (``cfg_slice_id`` 3 for 104, 1 for
107). Monitors in the copy counted the recalls that reach a slot in
``SLOT_HOLD`` and those among them that name another record or lease, the
write-backs and releases that reach a home on a held record but are not
current, and the value of slice 1's ``attach_valid`` in every reset cycle
and at every reset's end. A trace of every output port, written on every
change, was compared with that of the unmutated copy. The copies were
built with Verilator 5.046 and run with the plusargs of ``design.json``.

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - twelve runs, wall time
     - port trace
     - monitors
   * - unmutated
     - pass, 24.4 s
     - reference
     - 2,927 recalls at a held slot, none for another record or lease; one
       release not current (a refused scrub hold, ``teardown``)
   * - 104 on the home of slice 3
     - pass, 25.0 s
     - identical in all twelve
     - the same counts
   * - 107 on the slots of slice 1
     - pass, 21.5 s
     - identical in all twelve
     - 212 resets of the slice. ``attach_valid`` was 1 in two of their
       cycles, the first cycle of one reset and the second of another
       (only the second differs from the design), and 0 at every reset's
       end

The logs of both mutated copies, less their run times and monitor lines,
are identical to those of the unmutated one. To look for the window of
104 we ran ``mixed`` with seeds 4 to 43, ``contention`` with seeds 2 to 21
and ``long_packets`` with seeds 2 to 21 on the unmutated copy and the
copy with 104. All 80 runs passed on each, 51,189 recalls reached a held
slot, none of them for another record or lease, and the port traces of
the two copies are identical.

The bench, the RTL and the draw are unchanged by this record. Neither the
gate netlists nor coverage was run, and the window of 104 was not reached
in any run.

Directed case for mutant 104
----------------------------

We wrote a case that reaches the window of mutant 104 described above.
``lease_other_record`` runs in ``long_packets`` after the other lease
cases. R and Q are homed at slice 3, each with a pair at slice 0.

#. Three aborts are walked at slices 1, 2 and 3. Six or eight pairs of
   each are indexed at slice 3, each in a set of its own, so 20 deletes
   reach slice 3's write-back receive queue, which its index unit drains
   every other cycle.
#. Twelve cycles later, 10 on R is walked in slot 0 of slice 0, ahead of
   nine packets of associations homed at slice 0 that take slots 1 to 9.
#. 11, a two-chunk packet on Q, waits for a slot and takes slot 0 as soon
   as R's write-back has left it. 12 on R takes slot 1 after it.
#. R's write-back waits behind the deletes, and both fetches reach home 3
   ahead of it. Q is granted to slot 0, and the fetch of 12 makes the home
   send slot 0 a recall for R's lease one cycle later on the same channel.
#. The second chunk of 11 is held back until every older verdict is out,
   and 60 cycles more.

In the design slot 0 holds Q under the next lease number and drops the
recall. It keeps Q through the stall, since Q has no waiter, and walks the
chunk as soon as it arrives. With the mutation both numbers are 1, so the
slot takes the recall, gives Q up at the stall, pauses and fetches Q again
once the chunk is in its buffer. A first round without 12 measures the
delay from the held chunk to the verdict of 11, and the case fails when the
round with 12 takes longer.

We applied the mutation by hand to a copy of the RTL kept outside the
repository, on the home of slice 3 only (``cfg_slice_id`` 3), and built
both copies with Verilator 5.046. A monitor in a copy of the bench showed
the recall for R's record 17 reaching slot 0 in both, under lease 108
against the slot's 109 in the design and under 1 against 1 with the
mutation.

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - ``long_packets``
     - verdict after the held chunk, without and with 12
     - other eleven runs
   * - unmutated
     - pass
     - 10 and 10 cycles
     - pass
   * - 104 on the home of slice 3
     - fail
     - 10 and 19 cycles
     - pass

The mutated copy fails with::

    BENCH FAIL a recall of another record's ended lease delayed the stalled walk by 9 cycles

The window depends on how many cycles the aborts go ahead of 10. We ran
the case on both copies with gaps of 0 to 20 cycles in steps of two and of
24, 28 and 32. The unmutated copy passed at every gap. The mutated copy
failed at 4, 8 to 16 and 20 to 32 and passed at 0, 2, 6 and 18, where R's write-back reached the home ahead of the fetch of 12,
either before the deletes had built up or because the spine's round robin
let it through at once. The case uses 12. The result did not change with
the seed (seeds 2 to 9, with every earlier case of the run).

The sign-off runs were made on the commit of this record at ``-j 2``,
beside a routing job. ``signoff run signoff/sat_top.toml --only
lock,design,bench`` passed all twelve runs, and ``long_packets`` printed::

    lease case lease_other_record: verdict 10 cycles after the held chunk alone, 10 with the recall

``--only mutants`` reported::

    PASS  mutants      2 of 2 items passed, 1571 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Mutant 104 was caught by ``long_packets`` with the same line as the copy
of the RTL. The survivors are 18, 30, 107 and 110, all read above.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, top, control (70% needed)
     - 17 of 20, 85% (2e1bfd6)
     - 18 of 20, 90%
   * - mutants caught, top, all (85% needed)
     - 28 of 30, 93.3% (2e1bfd6)
     - 28 of 30, 93.3%
   * - cycles of ``long_packets``
     - 20,163 (83d7299)
     - 21,619
   * - cycles of the twelve runs
     - 194,804 (c2374e0)
     - 196,260
   * - RTL simulation of the twelve runs, as the command reports it (at most 40 s)
     - 15.4 s (c2374e0)
     - 17.4 s

Neither the gate netlists nor coverage was run for this record.

The slot's recall check
-----------------------

A recall finds its slot by its destination slice (bits 1:0) and slot (bits
7:4) alone, and the slot compares only the lease number. The recall carries
the record index but not its home, and each home numbers its leases with a
counter of its own. So a recall from one home can reach a slot that holds a
record of another home under an equal number, and the slot then acts on it.
The sequence is the window above with Q homed elsewhere.

#. Slot ``s`` holds record ``r`` of home A under lease ``L``, writes back
   and is free. The write-back is held up on its way to A, for example
   behind index updates in A's write-back queue.
#. The slot takes a packet for record ``q`` of home B and is granted ``q``
   under lease ``M``.
#. A fetch for ``r`` from another slot reaches A ahead of the write-back
   and becomes the oldest waiter, so A sends slot ``s`` a recall for ``r``
   under ``L``. It comes from another home than the grant, so it may arrive
   after it.
#. When ``M`` equals ``L``, the slot takes the recall as one for ``q``.

The interface (Record lease protocol) has the slot drop such a recall.
Outcomes at the ports stay those that the specification gives, as with
mutant 104, but the holder gives ``q`` up at its next stall, or before any
packet younger than the waiter, and the record makes a round trip. At one
home the two numbers differ unless its counter wraps while the write-back
is held up.

We reproduced it on the unmutated RTL in a copy of the bench that ran this
case alone in ``long_packets``. Q was homed at slice 2, and data packets
were sent ahead of the round until the lease counters of homes 2 and 3,
read by a monitor in the copy, were equal. Home 3's recall for its record
5 under lease 28 reached slot 0 while it held Q's record, also index 5, at
home 2 under lease 28, and the verdict of 11 came 19 cycles after the held
chunk instead of 10. Since both records had index 5, a compare of the index
would not have dropped this recall. The slot would need the recall's home
as well, for example in the record field that a recall leaves unused. The
RTL is unchanged. The sign-off bench has no case for it, because the bench
cannot read the lease counters to time equal numbers.

One slice at one packet a cycle, and latency with address records
------------------------------------------------------------------

The workload run held two measurements to nothing. The one-slice rates
were plain lines, and the latency figure timed only DATA packets and
allowed a cycle for every record. On 8c11c27 the workload sends one-chunk
DATA packets of 64 established associations in turn, with keys and
records all at slice 2, and counts descriptors and verdicts over 1000
cycles after 300 of warm-up. The latency figure now counts from the
descriptor's transfer to the rise of ``verdict_valid``, allows one cycle
per chunk after the first, and also times the handshake and an ASCONF of
seven new associations with one to seven address records, each packet
alone on an idle design.

``signoff run signoff/sat_top.toml --only bench,goals`` passed all twelve
runs in 14.6 s of simulation, and the workload printed::

    one slice, records at other homes: 767 packets per 1000 cycles
    one slice, 64 associations in turn: 400 descriptors and 400 verdicts per 1000 cycles
    FIGURE one_slice_packets_per_kcycle 400
    worst latency 25 cycles: tag 4eb7 key d6a0227b58301bf8f4  in init vtag 00000000 records [0:1 len 179 f0] [1:0 len 0 f0] ...
    FIGURE latency_cycles 25

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - before (b77360d)
     - 8c11c27
   * - ``bench_one_slice_packets_per_kcycle``
     - at least 1000
     - not measured (400 and 767 as plain lines)
     - 400
   * - ``bench_latency_cycles``
     - at most 20
     - 19, DATA only, counted to the transfer
     - 25, INIT with seven address records

One-chunk DATA packets read 18 under the new count. Both goals are missed
and stand in ``signoff/pending``. The home admits one request a cycle, so
a packet's fetch and write-back take two of its cycles, and the walker
spends a cycle on every address record.

Restart entries, index claims and address groups in the sign-off runs
---------------------------------------------------------------------

The RTL now has the restart entries, the open and final index entries
with claims and confirms, the walker's address groups and the home's two
lanes. The reference model was brought to the interface's rules: a
restart is held in one of four entries of the key's index slice (key,
direction, both tags, epoch), an entry is free two epochs after its INIT
or INIT ACK or once a COOKIE ECHO, a teardown or a creating INIT passes on
its key, the inserts after a creating INIT make open entries with the
INIT's tag, every other insert claims, an INIT ACK that changes the
handles confirms the pairs before it, and an expected tag of 0 refuses
every packet. The rule switches of the model are gone, except the ECO's.

The directed cases moved into the sign-off runs, and new ones were
added:

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``duplicate_init``
     - restart, restart limits (local restart, repeated INITs with the
       same or another tag or direction, restarts outside ESTABLISHED, the
       INIT ACK and COOKIE ECHO on another key, a fifth pending restart,
       entries freed by a COOKIE ECHO, an ABORT and a creating INIT), a
       restart in each entry of slice 0, ageing after a core reset with
       ``EPOCH_PERIOD`` 1
   * - ``addresses``
     - latency of handshakes and ASCONFs with one to seven address
       records (deletes first and fourth), INIT retry, index claims
       (claims by INIT ACK and ASCONF, confirms, intruders on established
       and half-open pairs, the claim of an established association's
       open entry), random address groups with deletes
   * - ``malformed``
     - unnamed tag, tag 0 on every chunk type in both directions, an INIT
       that names tag 0
   * - ``workload``
     - one slice at one descriptor a cycle (now a failure below 1000)

Each new case was run once on the RTL before its change, in a copy of
the bench that ran the case alone. The first failing packet of each:

.. list-table::
   :header-rows: 1

   * - case
     - RTL
     - first failure
   * - restart limits, ageing
     - 9c7036a
     - the restart INIT gets ``init_collision``
   * - tag 0
     - 9c7036a
     - an INIT ACK with tag 0 after an INIT that named tag 0 is accepted
   * - ASCONF latency
     - 9c7036a
     - an ASCONF with three address records takes 21 cycles
   * - index claims
     - 4858026
     - the pair added by ASCONF still leads to the retried copy
       (``bad_tag``)

The random address groups pass on 9c7036a, which walks one record a
cycle. They are there for the groups of the present walker.

``signoff run -j 3 --only lock,design,bench`` passed at both levels at
commit e0218af, in 70 s (top) and 74 s (partition), with 27.1 s of
simulation over the twelve runs at the top (Verilator's wall times in
the run logs).

The workload's ``packets_per_kcycle`` of 999
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figure counts verdicts over 1500 cycles, from cycle 1231 to 2731 of
the workload run, and gets 1499. A monitor in a copy of the bench showed
that ``desc_ready`` and ``desc_valid`` stay high through the window, so
1500 descriptors are taken, and that ``verdict_valid`` is low in exactly
one cycle, 2184. The window is counted right. The packet behind the gap
(tag 2bb6, slice 1, record 515) takes 21 cycles instead of 20, and every
later one 21 too. At slice 1's ports its fetch leaves one cycle after that
of the packet ahead (record 517), but its grant leaves the home two
cycles after that packet's grant. Inside the home, the write lane takes
the write-backs of records 5, 7 and 13 in three consecutive cycles, so all
three write-buffer entries are taken when the fetch of record 3 arrives.
The buffer cannot bypass it, so the fetch waits a cycle for a free entry
(``source_room`` in ``record_home.sv``). The throughput in stays one
packet a cycle. The figure misses its goal of 1000 and stands in
``signoff/pending``.

Mutants after the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's mutation run at commit 9e6b870 (``signoff run -j 3
signoff/sat_slice.toml --only mutants``) caught 28 of 30 over all modules
and 13 of 20 in control logic, one short of the bar. Three survivors were
in the walker's restart entries, and the mutants act on one entry of slice
0 alone, where the cases ran on a random slice and the lowest free entry:

* 16: the key, direction and INIT ACK terms of ``restart_echoes`` stuck at
  1, so a COOKIE ECHO with an entry's INIT ACK tag restarts any key of the
  slice, from either side.
* 22 and 90: the COOKIE ECHO's tag compare stuck at 0 (no restart
  completes) and at 1 (any COOKIE ECHO from the INIT's side completes it).

``duplicate_init`` now walks a restart in each of the four entries of every
slice, the entries below taken by pending restarts, with COOKIE ECHOs from
the wrong side, with another tag, with the live tag and on another key of
the slice, and two restarts per entry whose tags differ in every bit. A
copy of the RTL with each of the three changes on entry 3 alone failed it
(at the COOKIE ECHO from the wrong side, the completing COOKIE ECHO and
the COOKIE ECHO with another tag). Survivor 107, the write lane's conflict
with its own stage 2 stuck at 1, halves a home's write-backs and changes
no outcome. The workload now fails when one slice takes fewer than 1000
descriptors in 1000 cycles of distinct associations, measured at slice 0.
A copy of the RTL with that change took 477.

At commit e0218af the partition's run caught 29 of 30 over all modules
and 15 of 20 in control logic (801 s at ``-j 3``). The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 28 (all)
     - a constant address bit of a ``slot_state`` write inverted
     - not read against the specification yet
   * - 91
     - ``read2`` set whenever stage 2 is free
     - an extra read that nothing uses, as 90 above
   * - 96
     - the shared ``wb`` flop's turn inverted
     - write-backs and updates taken in another order, as 94 above
   * - 105
     - a write-back of another lease starts the waiter drain
     - no slot sends one, as 104 above
   * - 106
     - the scrubber's bank check reads the other bank
     - the scrubber runs only with ``EPOCH_PERIOD`` set, and the check
       only moves its read; not checked by a run
   * - 109
     - bit 6 of the lease counter toggles without a grant
     - lease numbers are compared only between copies of one grant's
       number, as 108 above

The top's run caught 27 of 30 over all modules and 16 of 20 in control
logic at 9e6b870, with restart survivors in slice 3 (94, the entry's age
compare inverted, and 99, one bit of the COOKIE ECHO's INIT ACK tag). At
e0218af it caught 27 of 30 and 18 of 20, one more proved equivalent (1457
s at ``-j 3``). Its survivors are 18 (the write buffer's oldest entry of
a bank), 19 and 110 (the reset of slice 2's answer flop and of slice 1's
attach), 20 (a write-buffer bypass) and 91 (a home response on every
stage 2 step), none of them read against the specification yet.

``make coverage`` at e0218af passed: the partition 99.1% of lines (1699 of
1714) and 97.6% of branches (584 of 598), the top 100% of both. The
walker's ``minimum_length`` function and the restart match's update in a
cycle without a descriptor load stay unreached.

Mutants at the freeze of 1e34d15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI's mutation run on a clean clone of e0d0692 (the RTL of 1e34d15 with
the restart case of ``duplicate_init``, ``make ci``) passes at both levels.
The partition caught 28 of 30 over all modules and 16 of 20 in control
logic (93.3%, 80%, 417 s), the top 27 of 30 and 19 of 20 (90%, 95%,
644 s). The timing changes of the home, slots and walker moved the draw,
and these survivors have not been read against the specification:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change, as the run gives it
   * - partition
     - 18 (all)
     - bit 5 of ``b - a`` stuck at 1 in ``distance != 7'd0`` (``record_slots.sv``, ``queued_before_limit``)
   * - partition
     - 27 (all)
     - a constant address bit of a ``slot_state`` write inverted
   * - partition
     - 92
     - ``read2`` set whenever stage 2 is free (``record_home.sv``)
   * - partition
     - 99
     - ``wb_turn_sequencer`` inverted (``sat_slice.sv``)
   * - partition
     - 107
     - ``start_drain`` set on every current write-back (``record_home.sv``)
   * - partition
     - 108
     - the scrubber's bank bit inverted in ``bank_busy`` (``record_home.sv``)
   * - top
     - 18 (all)
     - ``bank_oldest`` term stuck at 0 in slice 3's home
   * - top
     - 19 (all)
     - the index unit's ``answer_pending`` reset inverted in slice 2
   * - top
     - 20 (all)
     - ``buffer_valid[1]`` inverted in slice 1's ``source_bypass``
   * - top
     - 91
     - ``respond2`` stuck at 1 in slice 2's ``response_valid``

