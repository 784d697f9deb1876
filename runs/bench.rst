Testbench and mutants
=====================

``signoff run signoff/sat_top.toml --only lock,design,bench`` on commit
1f43e8c passed all eleven runs in 39 s of simulation. The workload run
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
