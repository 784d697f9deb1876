# Godetia-SAT

Godetia-SAT is the SCTP association tracker of a mobile-core signaling
firewall. Every cycle it takes one packet descriptor and a beat of up to four
chunk records from the packet classifier, finds each packet's association,
checks every chunk against the association's record, and returns one verdict
per packet in arrival order. It is built in ASAP7 at 937.5 MHz as a top
level, `sat_top`, around four copies of one hardened partition, `sat_slice`,
with 32 SRAM macros.

![sat_slice after detailed routing, cells coloured by unit](runs/sat_slice_route.png)

![sat_top after detailed routing, the four slices in grey](runs/sat_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats,
registers and resets are in [doc/interface.rst](doc/interface.rst), and the
design review is in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/runs.rst).

## Status

The routed layouts and sign-off figures in runs/ are of the RTL of the
first freeze, 3d34dad. On them the partition is signed off
(`slice-signoff-9`, SIGNOFF PASS, layout of 1d29fa2, rebuilt on a new
machine as `slice-final-9` with the same figures) and the top is not
(`top-signoff-5`, layout of d67c3d0: setup -24.8 ps, clocks and levels
open). After them, five faults against the requirements were mended in
the RTL (design review cases 16 and 28, 24, 26 and 29, 30, and the
interface's tag rule for an unnamed tag), and the home's, slots' and
walker's paths were restructured for timing. The RTL is now frozen at
1e34d15 (doc/plan.rst, "RTL freeze"). At 1e34d15 the bench meets one
packet a cycle on one slice and the latency bound with address records,
and misses `packets_per_kcycle` by one (999).

The partition's new layout from that RTL is not finished: it places at
+5.4 ps at SS with ideal clocks (`slice-place-10`, 106,757 cells), reads
-15.1 ps after the clock tree (`slice-cts-11`), -40.7 ps at global route
with no overflow (`slice-groute-15`) and -23.8 ps after the ECO stage's
repairs (`slice-eco-10`, estimate), and its ECO route was in its third
pass when this was written (7,460 violations after the second,
`slice-eco-route-7`). Placement and the clock stage now run setup repair
twice, and the global placer keeps its logic out of a 10 um strip along
the pins. No layout of the top has been built from this RTL, and neither
level has been signed off on it. The ECO of requirement 7 has its RTL and
bench patch in [eco/](eco/reflected_tag.patch), which CI applies to a
copy and runs the bench on, and its script on the frozen database,
described under "Reflected tag ECO" below. The script has run on the
partition's placement and clock tree database only.
Both levels end their flow with a threshold voltage ECO on the routed
database ([flow/vt_swap.tcl](flow/vt_swap.tcl),
[flow/vt_apply.tcl](flow/vt_apply.tcl)). Rows named ECO in the table below
(`eco`, `eco_route`) are these repair stages of the flow, not the ECO of
requirement 7.
Every miss stands in `signoff/pending` with its figure and cause.
Figures name the run and commit that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 999 (missed) | bench, workload, e0d0692 |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, e0d0692 |
| one hot association on one address pair, packets per kilocycle | at least 1000 | 1000 | bench, workload, e0d0692 |
| one slice, one-chunk packets of distinct associations, keys and records in the slice, packets per kilocycle | at least 1000 | 1000 | bench, workload, e0d0692 |
| one-chunk latency, descriptor to the rise of verdict_valid, up to seven address records | at most 20 cycles | 18 | bench, workload, e0d0692 |
| mutants caught, partition (all, control) | 85%, 70% | 96.7%, 80% | mutants, 6895d37 |
| mutants caught, top (all, control) | 85%, 70% | 90%, 100% | mutants, 6895d37 |
| line and branch coverage, partition | 90%, 90% | 99.5%, 97.6% | make coverage, 6895d37 |
| line and branch coverage, top | 90%, 90% | 100%, 100% | make coverage, 6895d37 |
| partition cells at synthesis (estimate) | about 26,000 | 95,518 | slice-place-8, e0d0692 |
| placed setup slack at SS, partition | about -53 ps or better | +5.4 ps | slice-place-10, 5987bd6 |
| placed setup slack at SS, top | about -53 ps or better | -18.2 ps | top-place-6, 2449be4 |
| setup slack at SS after the clock tree, partition | 0 | -15.1 ps | slice-cts-11, 5987bd6 |
| setup slack at SS after the clock tree, top | 0 | -65.2 ps | top-cts-23, 104de90 (partition views of slice-final-6) |
| setup and hold slack at global route, top (SS; hold SS, FF) | 0 | -70.8 ps; -56.1 ps, -36.2 ps | top-groute-23, 104de90 |
| setup and hold slack after the ECO, top (SS; estimate) | 0 | -23.1 ps (4 endpoints); 10.0 ps | top-eco-1, 104de90 |
| global route overflow, partition | 0 | 0 | slice-groute-15, 5987bd6 |
| global route overflow, top | 0 | 0 | top-groute-23, 104de90 |
| detailed route violations, top | 0 | 0 after 5 passes, 51 min | top-droute-3, 024b14d |
| detailed route violations, partition | 0 | 0 after 10 passes, 1 h 46 min (ECO route) | slice-eco-route-1, af83758 |
| detailed route violations, partition, second ECO | 0 | 4,293 after 9 passes, stopped | slice-eco-route-2, 34f32a0 |
| detailed route violations, partition, third ECO | 0 | 0 after 7 passes, 1 h 41 min | slice-eco-route-3, 32b03f0 |
| detailed route violations, partition, fourth ECO | 0 | 156 after 15 passes, 2 h 19 min (missed) | slice-eco-route-4, 0ce8386 |
| detailed route violations, partition, fifth ECO | 0 | 0 after 7 passes, 1 h 42 min | slice-eco-route-5, f9a2968 |
| setup and hold slack, routed partition, sign-off | 0 | +4.19 ps, +3.06 ps | slice-signoff-9, layout of 1d29fa2 |
| routing, DRC and LVS, routed partition, sign-off | clean | clean | slice-signoff-9, layout of 1d29fa2 |
| slew at SS, routed partition, sign-off | at most 0.32 ns | none over | slice-signoff-9, layout of 1d29fa2 |
| static IR drop, partition, sign-off (VDD, VSS) | at most 0.5% | 0.25%, 0.34% | slice-signoff-9, layout of 1d29fa2 |
| power, partition, sign-off (estimate) | no limit set | 80.2 mW | slice-signoff-9, layout of 1d29fa2 |
| port-register skew and clock-pin slew, partition, sign-off | 53.3 ps; 60 ps at TT | 35.5 ps at SS; 56.8 ps | slice-signoff-9, layout of 1d29fa2 |
| setup slack at SS, routed top, sign-off | 0 | -24.8 ps, 49 endpoints | top-signoff-5, d67c3d0 layout |
| hold slack, routed top, sign-off | 0 | met at every corner | top-signoff-5, d67c3d0 layout |
| electrical (slew at SS at most 0.32 ns), routed top, sign-off | clean | clean | top-signoff-5, d67c3d0 layout |
| static IR drop, top, sign-off (VDD, VSS) | at most 2.5% | 6.53%, 5.95% | top-signoff-4, c2374e0 layout |
| static IR drop, top, sign-off, without the slices' current (VDD, VSS) | not a valid figure | 0.57%, 0.37% | top-signoff-5, d67c3d0 layout |
| DRC, LVS and routing, routed top, sign-off | clean | clean | top-signoff-5, d67c3d0 layout |
| power, top, sign-off (estimate) | no limit set | 335.2 mW | top-signoff-4, c2374e0 layout |
| flat timing across both levels (SS setup, FF hold) | 0 | -154.4 ps, -43.2 ps (-5.2 ps into u_slice2) | make flat-timing, flat-2, 024b14d layout |
| flat timing across both levels, SS setup | 0 | -64.0 ps, TNS -39.8 ns | make flat-timing, flat-3, top-final-3 on slice-final-9 |
| four-state reset simulation (RTL, synthesized netlists) | no control output unknown after reset | none unknown in either view | make reset-sim, 1e34d15 |
| scan shift through every chain, routed | every chain | all 16 slice chains (four in each slice) and the top's 2 shift | make scan-shift, 024b14d layout |
| top utilization, routed | no target set | 83.7% | measure_layout, top-final-3 |
| partition utilization, routed | 52% | 52.7% (missed) | measure_layout, slice-final-6 |
| SLVT share of cells, partition, routed | at most 32% | 2.4% | measure_layout, slice-final-6 |
| clock insertion at SS and FF, partition | no limit set | 353.7 to 433.1 ps (skew 79.3 ps), 207.1 to 254.3 ps (skew 47.2 ps) | measure_clocks 63b410f, slice-final-6 |
| clock insertion at SS, top (clk) | no limit set | 711.1 to 836.3 ps (skew 125.2 ps; 233.1 ps in top-final-2) | measure_clocks, top-final-3 |

### Routed outlines

The outlines that the routed layouts use, as `scripts/measure_layout.tcl`
reads them from the final databases (partition layout of `slice-final-6`,
top layout of 024b14d, `make measurements`). They are stated here so that
later layouts can take them as goals.

| level | die (box) | core: rows and macros | utilization, routed |
|---|---|---|---|
| `sat_slice` | 226.0 x 235.0 um | 50,682 um2 | 52.7% (target 52%) |
| `sat_top` | 590.0 x 486.0 um, notched | 262,059 um2, the four slices counted as macros | 83.7% (`top-final-3`) |

## Open

- The flow's stages before the threshold voltage ECO read the SDC before
  the parasitics, so the port budgets' reference register is chosen on
  clock arrivals without wires and those stages see the partition's
  outputs about 25 ps optimistic at SS. The ECO and the final stage read
  them first; changing the others would rebuild both levels.
- The partition's utilization after routing is 52.7% against its 52%
  target (98,489 cells). The placer packs the logic into the northern two
  thirds and against the pins and leaves the south-east quarter empty
  ([runs/sat_slice_route.png](runs/sat_slice_route.png)).
- The clock stage's hold repair puts 12,983 delay cells and buffers into
  the partition (`slice-cts-8`). In a 10 x 21 um window of the receive
  strip inside the pins, the cells that reach into it cover 100.3% of its
  area (104.8% before). The route converged there in `slice-eco-route-5`
  but not in `slice-eco-route-4`, so the margin is small.
- Top setup: -24.8 ps at SS at 49 endpoints, 0.521 ns in all
  (`top-signoff-5`, layout of d67c3d0). The five worst, all that the
  report lists, run from the input `verdict_ready` into `u_collector`:
  the port's budget counts from the reference register, clocked at
  784.3 ps, and the collector's registers are clocked at 699.3 ps, so
  85 ps of the clk tree's spread count against a miss of 24.8 ps. In
  `top-signoff-4` the worst paths were the crossbars' same-cycle readies
  (-30.9 ps), which only a registered ready (an RTL change) meets; the
  report does not show whether they are among the other 44 endpoints.
- Top clocks (`top-signoff-5`): port-register skew on clk 69.0 ps at SS
  against 53.3 ps at one register (`u_distributor/desc_credits[0][3]`,
  69 ps early); on clk_axi 143.7 ps at SS against 106.7 ps
  (`u_axi_reset_sync/u_stage2`, 144 ps early) and 112.9 ps at TT; clock-pin
  slew 178.5 ps at TT at `u_core_reset_sync/u_stage1`. The distributor's
  11 slew pins of `top-signoff-4` are gone.
- Top levels and IR: `top-signoff-5` ended SIGNOFF FAIL (24 passed;
  failed ir and electrical, whose pending rows it found nothing under;
  open slack, clocks and levels). levels reads "no run of its own has
  judged this GDS": the partition's own sign-off run (`slice-signoff-9`)
  was lost with the old machine, and only a slack run was made on the
  rebuild. Without it the top counts none of the slices' power, so its
  power (14.4 mW) and IR drop (0.57%, 0.37%) leave the slices out. A
  whole `signoff run` of the partition into build/signoff (about 2.5 h),
  then the top's again, gives both. The ir row was removed from
  `signoff/pending` as the run asked; the drop with the slices' current
  is not known for this layout (trial estimate 2.17%).
- Flat timing across both levels on `slice-final-9` and `top-final-3`
  (`make flat-timing`): setup -64.0 ps at SS, TNS -39.8 ns, worst
  `u_distributor/slice_chunk_data[165]` into `u_slice3`, and -62.7 ps from
  `u_slice3`'s response outputs to `u_slice1` (-154.4 ps in flat-2). The
  views read these paths better than the flat netlists do. Hold at FF had
  not reported when this was written.
- The own checks on `slice-final-9` and `top-final-3`: reset simulation
  passes; measurements as in the table; the scan shift simulation had run
  over an hour without ending when this was written.
- Partition size: 95,518 cells at synthesis at 1e34d15 (`slice-place-8`)
  against the estimate of 26,000. The floorplan check reads 53.1% of the
  core at global placement against the 52% target (listed in
  `signoff/pending`), where the first freeze's RTL routed at 52.7%, and
  the clock stage leaves 56% (`slice-cts-11`).
- With one setup repair the partition placed at -32.2 ps (`slice-place-8`),
  the worst paths from the walker's direction bit into its record and job
  registers. A second repair with a 5 ps margin closes placement
  (runs/slice_place.rst, "Second setup repair"). Whether the routed
  layout closes is not known until its detailed route and repair stages
  have run.
- The workload's `packets_per_kcycle` reads 999. `desc_ready` stays high
  through the window, but `verdict_valid` is low for one cycle (cycle 2184
  of the run):
  home 1 takes three write-backs in consecutive cycles, its write buffer
  is full when the next fetch arrives, and that fetch waits a cycle, so
  that packet and every later one take 21 cycles instead of 20. The
  throughput in stays one packet a cycle.
- `make bench-open` runs `one_slice`, which is not a sign-off run. It
  passes (1000 descriptors and 1000 verdicts a kilocycle in each of its
  three placements).
- Mutants at 6895d37 (runs record "Testbench and mutants", section
  "Survivors of 1e34d15 read against the specification"): the
  partition's run caught 29 of 30 and 16 of 20 in control logic, the
  top's 27 of 30 and 20 of 20. Partition 18 is equivalent in the
  assembled top and partition 107 at every level, but the command's proofs
  did not finish. Partition 92 and top 20 change timing only. Partition 99 (the write-back flop's turn) and 108 (the
  bank that the sequencer's release claims), and top 18 (the drain order
  of the write buffer) and 19 (the index unit's answer limit), could
  change an outcome only in windows that no run reaches, and no case
  catches them.
- A slot's recall check compares the lease number only, and a recall does
  not name its home, so a recall from one home can reach a slot that holds
  a record of another home under an equal lease number, and the slot acts
  on it against the interface (Record lease protocol). Outcomes stay the
  same, but the record makes an extra round trip. A copy of the bench
  reproduced it on the RTL with the lease counters of homes 2 and 3 made
  equal (runs/bench.rst, "The slot's recall check"). The fix, the home in
  the recall and compared by the slot, is an RTL change and is not made.
  The sign-off bench has no case for it, since it cannot read the counters.
- In `record_slots.sv` the stall signal `walk_chunk_wait` is shared by all
  of a slice's slots, so a recalled slot that still has attached packets
  older than its waiter also gives up its record when another slot's walk
  stalls for a chunk, while the interface ties the give-up to a stalled
  walk on that holder. It costs a round trip and changes no outcome in
  the bench; it was found by reading the RTL and has not been checked by a
  run or a model.
- The interface's figures for index updates (64 cycles after the verdict)
  and for a freed record (320 cycles after the teardown's verdict) rest on
  scratch runs and on reading the RTL, not on a bound that a test holds.
  In scratch runs with several slices loading one index slice, a
  teardown's freed record was taken again after at most 182 cycles, and a
  job's index updates were answered 80 to 110 cycles after its verdict.
  Whether a packet accepted 64 cycles after a verdict can miss one of its
  updates has not been checked. The bench waits only 136 cycles before an
  INIT into a nearly full home after a teardown, and its traffic never
  loads one index slice so.
- `EPOCH_PERIOD` of 16 was measured without traffic; traffic slows the
  scrubber, by an amount not measured.
- The cycle model of the lease protocol (`model/lease_cycles.m`) has the
  home's two lanes and write buffer but writes queue heads and waiter
  links in the cycle of their operation, where the RTL writes them a
  cycle later (design review case 31). It was not run again after that
  change, and it holds one record per home, so the per-bank writes are
  not model-checked.
- An INIT whose initiate tag is 0 creates a record, as the interface's
  rules give, where RFC 4960 (section 3.3.2) has the receiver abort it.
- The bench's random address groups with deletes pass on the RTL before
  the address-group change as well, so they have not been seen to fail on
  a bad input. The restart case after a SHUTDOWN covers the INIT ACK on a
  remote restart and the COOKIE ECHO on a local one, not the other pairs.
- RTL freeze is declared at 1e34d15 (doc/plan.rst, "RTL freeze"). The
  top's crossbar readies, the slot's recall check, the shared chunk-wait
  signal, the workload's 999 and the placed timing of this RTL stand
  there as reasons that may call for an RTL change after the freeze.
- The partition's layout of the RTL of 1e34d15 has reached the ECO
  stage's detailed route only, and the top has none, so every routed and sign-off figure
  in the table is of the first freeze's RTL, and the partition's
  signed-off layout no longer matches the RTL. Both levels must be routed
  and signed off on it. From sources to GDS the partition takes about
  3 h 30 min at its stage times and its sign-off about 2 h 30 min, the
  top about 2 h 20 min and 1 h 15 min, longer than a working session.
- The ECO of requirement 7 has run on the partition's placement and clock
  tree database only (`ECO_FROM=build/sat_slice/place.odb`, `cts.odb`). Its routing steps, the final
  stage and views, `make eco-top`, the frozen check, the ECO's sign-off
  runs at both levels and flat timing of the ECO design wait for the
  routed partition. The incremental detailed route reroutes 238 nets
  around the wires that stay; its run time and memory on this partition
  are not known, and the timing ECO's route with the untouched wires kept
  passed 45 GB (`slice-eco-1`).
- The bench times one-chunk packets with up to seven address records
  (worst 18 cycles). The walker takes a record and up to three address
  records of its packet a cycle, as the stream brings four records a
  beat, so a packet with more address records takes a further cycle for
  every four. The count at which the 20-cycle bound is missed has not
  been measured, and the interface sets no limit on address records.
- Design review case 29: an established association whose INIT ACK
  changed no handles keeps its INIT's open index entries, so a claim from
  a record that holds its initiate tag can still take them.
- `make signoff` has not been run whole: from a clean checkout it takes
  longer than a working session on this machine (the partition alone
  about 4 h to GDS at its stage times and 2 h of sign-off).

## Reflected tag ECO

Requirement 7's change is made on the frozen partition's routed database,
`build/sat_slice/final.odb`, and not by a new layout. `make eco-slice`
runs it as stages that rerun when their inputs' content changes, into
`build/sat_slice_eco`:

1. `make eco-source` applies [eco/reflected_tag.patch](eco/reflected_tag.patch)
   to a copy of the RTL and bench under `build/eco`.
2. The flow's synthesis turns the patched copy into
   `build/sat_slice_eco/synth.v`, the ECO's equivalence start.
3. [eco/logic_edit.py](eco/logic_edit.py) reads the frozen database's
   netlist and finds the walker gates that read the chunk's T bit, which
   is where the reflected term enters, and the tag compare where it meets
   the term. A reader that gives the term alone has its old loads tied
   inactive and drives the select. A reader that merges the term into
   other logic has its T bit pin tied inactive. A copy of the compare
   with its direction pins inverted gives the other side's result, and an
   AO22 at each compare output selects between the two by the reflected
   term. The term arrives late, so it stays out of the compare, and the
   original compare is swapped to SLVT to carry the select. The edit is
   simulated against the patched synthesis on 8,192 random vectors, biased
   towards reflected ABORT and SHUTDOWN COMPLETE chunks, and is written
   only if no register, output or macro pin differs.
4. [eco/reflected_tag.tcl](eco/reflected_tag.tcl) applies the edit. Each
   new cell takes the place of the nearest run of fill cells that is wide
   enough, with every other cell locked through `detailed_placement`, and
   the changed nets lose their wires and are routed again
   (`global_route -start_incremental` and `-end_incremental`,
   `detailed_route`).
5. The flow's final, GDS and abstract stages write the netlist, SPEF, GDS,
   LEF and Liberty per corner. `make eco-top` puts the ECO partition's GDS
   into the top's routed layout (`build/sat_top_eco/final.gds`, from
   `build/sat_top/final.def`), and `make eco-signoff` runs both ECO
   configurations.

`make eco-edit ECO_FROM=build/sat_slice/place.odb` runs steps 1 to 4 on the
placement (no routing) while no routed database exists. On the placement
and clock tree databases of the frozen RTL (cd19a67) the script of 612bf13
gave the figures below ([runs/slice_reflected.rst](runs/slice_reflected.rst),
`slice-reflected-6` and `slice-reflected-7`). For the frozen and goal
checks the start database stood in for `build/sat_slice/final.odb`, and
the edited one for `build/sat_slice_eco/final.odb`.

| figure | clock tree database | placement |
|---|---|---|
| cells added (copy of the compare 113, selects 2, inverters 23, ties 2) | 140 | 140 |
| cells swapped to SLVT | 101 | 105 |
| `eco_instance_change_pct` (signoff frozen and goals) | 0.20% of 118,877 placed cells (goal under 2%) | 0.24% of 100,243 |
| signoff frozen: ports, pins, pin order, outline, clock tree | 0 changes each | 0 changes each |
| signoff equiv against the patched synthesis | pass: 20,276 registers, 632 outputs, 1,112 macro inputs | pass |
| signoff equiv on the unedited database | fail: 431 registers differ | not run |
| signoff structure | pass | pass |
| signoff gatesim, the patched bench on the edited netlist | not run | pass, 24 of 24 |
| setup WNS at SS, estimated wires, before and after | -54.2 ps and -54.2 ps (TNS -6.37 ns both) | +5.6 ps and +5.6 ps |
| setup slack at the tag rule's gate, before and after | +38.2 ps and +19.5 ps | +64.6 ps and +73.7 ps |
| hold WNS at FF, before and after | -42.4 ps and -42.4 ps | not timed |

The clock tree database is timed with propagated clocks, and the placement
with ideal ones. Hold at FF is that of the clock stage, which the flow's
later stages repair. The earlier RTL (1e34d15) gave 126 cells added and
99 to 111 swapped (0.19% to 0.24%) with the script of e0cc370, which finds
no compare on this netlist.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check on
both levels, the same bench on the ECO's patched copy at both levels, the flow of `sat_slice` through global placement, `signoff run
--early` on both levels, the floorplan and scan check, and the coverage
count. Other targets:

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, cts, global_route, detail_route, eco, eco_route, route_repair, final
    make route LEVEL=sat_slice     # the partition to GDS with its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC)
    make gds LEVEL=sat_top         # the top to GDS, building the partition first
    make signoff                   # both levels to GDS, the ECO, signoff run on each, make own-checks and eco-flat-timing
    make own-checks                # scan shift, four-state reset, flat timing, layout and clock figures
    make bench-open                # one slice at one packet a cycle, outside the sign-off runs
    make check-floorplan           # floorplan and scan targets on a placed database
    make coverage                  # line and branch coverage of the RTL per level, 90% needed (in make ci)
    make model                     # the Murphi models of the record lease protocol
    make eco-source                # the ECO's RTL and bench: eco/reflected_tag.patch applied to a copy under build/eco
    make eco-slice                 # the ECO on build/sat_slice/final.odb, to its GDS and views in build/sat_slice_eco
    make eco-top                   # the top's routed layout with the ECO partition's GDS
    make eco-signoff               # signoff run on both ECO configurations
    make eco-flat-timing           # flat timing of the top with the ECO partition (make flat-timing reads the frozen one)

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, `jq`, GNU
make, KLayout's Python module (`$PYTHON_EXE`) for the GDS and pictures, and
`rumur` for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a link
to a cache folder.
