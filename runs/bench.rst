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
counters differ. The fix belongs in the slots' job hand-off and is open.

Two more measurements, printed as plain lines by the workload run and not
held to a goal: one-chunk packets of distinct associations all on one
slice give 767 packets a kilocycle with records at other homes and 500
with 16 associations at the local home, against the one packet a cycle
that design review finding 16 expects of ten slots. That is open too.
