# Godetia-SAT

Godetia-SAT is the SCTP association tracker of a mobile-core signaling
firewall. Every cycle it takes one packet descriptor and a beat of up to four
chunk records from the packet classifier, finds each packet's association,
checks every chunk against the association's record, and returns one verdict
per packet in arrival order. It is built in ASAP7 at 937.5 MHz as a top
level, `sat_top`, around four copies of one hardened partition, `sat_slice`,
with 32 SRAM macros.

![sat_slice after detailed routing and its timing ECOs, cells coloured by unit (layout of fcc2477, slice-final-13)](runs/sat_slice_route.png)

![sat_top after detailed routing, the four slices in grey (layout of cd19a67 on the partition of slice-final-11, top-final-4)](runs/sat_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats,
registers and resets are in [doc/interface.rst](doc/interface.rst), and the
design review is in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/runs.rst).

## Status

The RTL is frozen at fcc2477 (doc/plan.rst, "RTL freeze"). On it the
partition synthesizes to 70,098 cells without buffers and ties, within the
size check's 78,000 (`slice-synth-5`), and the bench meets every
throughput and latency target in the table below. The partition's layout
of fcc2477 is routed without violations and closed by its timing ECOs:
the flow's final stage reads +4.5 ps of setup at SS and +3.0 ps of hold at
FF (`slice-final-13`). Sign-off's size, slack, DRC, LVS and routing checks on it pass, with +4.51 ps of setup at SS and +2.82 ps of hold at FF; its other checks have not been run (`slice-signoff-13`). The top has no layout on fcc2477. Its latest layout is of
cd19a67 (`top-final-4`), on a partition of the same ports, and misses setup
at SS by 46.0 ps on paths from the input `verdict_ready` into the verdict
collector (`top-signoff-6`). Neither level is signed off on fcc2477. The
logic edit of the ECO of requirement 7 is found on the placement of
fcc2477 (`slice-reflected-9`); the ECO is not made on the routed
partition.

The partition's flow ends with two timing ECOs on the routed database:
threshold voltage swaps
([flow/vt_swap.tcl](flow/vt_swap.tcl), [flow/vt_apply.tcl](flow/vt_apply.tcl)),
and delay buffers for the last hold misses with stronger drives on the
last setup paths ([flow/last_eco.tcl](flow/last_eco.tcl)). A third, delay
buffers on the clock pins of registers short of setup
([flow/skew_eco.tcl](flow/skew_eco.tcl)), runs ahead of them with
`VT_FROM=skew_eco`. The top's flow ends with the threshold voltage swaps. Rows named ECO in the runs record
(`eco`, `eco_route`, `skew-eco`, `vt-swap`, `last-eco`) are these repair
stages of the flow, not the ECO of requirement 7, whose RTL and bench
patch is in [eco/](eco/reflected_tag.patch) and whose script is described
under "Reflected tag ECO" below.
Every miss stands in `signoff/pending` with its figure and cause.
Figures name the run and commit that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, fcc2477 |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, fcc2477 |
| one hot association on one address pair, packets per kilocycle | at least 1000 | 1000 | bench, workload, fcc2477 |
| one slice, one-chunk packets of distinct associations, keys and records in the slice, packets per kilocycle | at least 1000 | 1000 | bench, workload, fcc2477 |
| one-chunk DATA packets of 64 random associations, every cycle, descriptors and verdicts in each of five kilocycles, four seeds | 1000 and 1000 | 1000 and 1000 in every one | bench, mixed, fcc2477 |
| one-chunk latency, descriptor to the rise of verdict_valid, the worst of DATA, INIT, INIT ACK and ASCONF with up to seven address records, adds and deletes in any order | at most 20 cycles | 18 | bench, workload, fcc2477 |
| mutants caught, partition (all, control) | 85%, 70% | 93.3%, 80% | mutants, 0af6520 |
| mutants caught, top (all, control) | 85%, 70% | 86.7%, 95% | mutants, 0af6520 |
| line and branch coverage, partition | 90%, 90% | 99.5%, 98.2% | make coverage, b9f09cf |
| line and branch coverage, top | 90%, 90% | 100%, 100% | make coverage, b9f09cf |
| partition cells at synthesis (estimate) | about 26,000 | 81,536 | slice-synth-5, fcc2477 |
| partition cells without buffers and ties (sign-off size check) | at most 78,000 | 70,098 | slice-synth-5, fcc2477 |
| placed setup slack at SS, partition | about -53 ps or better | +7.6 ps | slice-place-12, fcc2477 |
| partition utilization at global placement | 52% | 50.5% | check_floorplan, slice-place-12, fcc2477 |
| setup slack at SS after the clock tree, partition | 0 | -31.5 ps | slice-cts-13, fcc2477 |
| setup and hold slack at global route, partition (SS; hold SS, FF) | 0 | -50.4 ps; -41.7 ps, -38.7 ps | slice-groute-17, fcc2477 |
| global route overflow, partition | 0 | 0 | slice-groute-17, fcc2477 |
| setup slack at SS after the ECO stage's repairs, partition (estimate) | 0 | -0.1 ps, 1 endpoint | slice-eco-12, fcc2477 |
| detailed route violations, partition, ECO route | 0 | 0 after ten passes, 2 h 10 min | slice-eco-route-9, slice-repeat-1, fcc2477 |
| setup and hold slack at SS after the ECO route, partition | 0 | -9.5 ps, TNS -0.1 ns; -23.2 ps | slice-eco-route-9, fcc2477 |
| setup and hold slack after the threshold voltage ECO, partition (setup SS; hold FF) | 0 | +5.2 ps; -9.4 ps, 10 endpoints | slice-vt-swap-5, fcc2477 |
| detailed route violations after the last ECO, partition | 0 | 0 after seven passes | slice-last-eco-4, fcc2477 |
| setup and hold slack of the final partition, SDC read after the parasitics as sign-off reads it (setup SS; hold SS, TT, FF) | 0 | +4.5 ps; +15.5, +9.5, +3.0 ps | slice-final-13, fcc2477 |
| sign-off of the partition, size, slack, DRC, LVS and routing checks (setup SS; hold FF) | pass on each check | all five pass; +4.51 ps; +2.82 ps | slice-signoff-13 (--only), fcc2477 |
| routed utilization and SLVT share, partition | 52%; at most 32% | 55.4%; 5.7% of 103,099 cells | measure_layout, slice-final-13, fcc2477 |
| four-state reset simulation (RTL, synthesized netlists) | no control output unknown after reset | none unknown in either view | make reset-sim, fcc2477 |

Every partition row is of fcc2477; the bench, mutant and coverage rows
name their own commit. No run of fcc2477 has measured these targets yet:
the top's layout, the partition's sign-off checks other than size, slack,
DRC, LVS and routing, IR drop,
power, port-register skew and clock-pin slew, flat timing across both
levels (frozen and ECO), scan shift through every chain, clock insertion
and skew, and the ECO's instance change against its 2% limit.

### Outlines

The partition's die is 226.0 x 235.0 um with 50,682 um2 of core, and the
top's is 590.0 x 486.0 um, notched, with 262,059 um2 of core and the four
slices counted as macros (`scripts/measure_layout.tcl` on the first
freeze's final databases; the floorplans have not changed since).

## Open

- The top is still to be laid out on fcc2477, both levels signed off on
  it, and checked by the project's own checks (`make own-checks`, `make
  flat-timing`), with the ECO of requirement 7 on the routed partition
  after them (`make eco-slice`, `eco-top`, `eco-signoff`,
  `eco-flat-timing`). From sources to GDS the partition takes about 6 h
  with its timing ECOs (`slice-repeat-1`, `slice-last-eco-4`) and its
  sign-off about 2 h 30 min, most of it the constraint audit; the top
  takes about 2 h and 1 h 15 min. The whole runs over more than one
  working session and depends on the build folder surviving between them.
- The partition's routed utilization is 55.4% against the 52% target
  (`scripts/measure_layout.tcl` on `slice-final-13`, which counts 103,099
  cells): the 90,369 cells of placement gain the clock tree, the clock
  stage's hold repair and the ECO stages' buffers and resizes.
- Each of the partition's incremental routes (clock skew and last ECO)
  holds the whole partition at about 48 GB, above the machine's 47 GB of
  memory, and needs a 16 GB swap file; a first pass leaves about 1,000
  violations even for a dozen new cells, and clearing them takes
  60 to 70 minutes.
- The flow's stages before the threshold voltage ECO read the SDC before
  the parasitics, so the port budgets' reference register is chosen on
  clock arrivals without wires and those stages see the partition's
  outputs about 25 ps optimistic at SS. The ECO and the final stage read
  them first; changing the others would rebuild both levels.
- Partition size: 81,536 cells at synthesis against the estimate of
  26,000 (70,098 without buffers and ties, within the sign-off limit of
  78,000). Its global placement uses 50.5% of the core against the 52%
  target (`slice-place-12`).
- The top's slack row in `signoff/pending` gives its slack-only sign-off
  run on the layout of cd19a67 (`top-signoff-6`), and its clocks and
  levels rows the whole run on a layout of the first freeze's RTL
  (`top-signoff-5`). Its worst setup paths run from the input
  `verdict_ready` into `u_collector`, whose registers sit at the mean clock
  arrival: the budget counts from a reference register, and the 5% derate
  on both sides of the top's 930 ps insertion delay is not given back for
  the part of the tree that the two share (`top-skew-eco-1`). A shorter
  insertion delay at both levels, or less logic behind `verdict_ready`,
  would meet it. On the layout before (`top-signoff-4`) the crossbars'
  same-cycle readies also missed, which only a registered ready (an RTL
  change) meets.
- Mutants of fcc2477 (runs/bench.rst, "Top survivors of fcc2477" and
  "Survivors of fcc2477 read against the specification"): the size cut
  drew new mutants, and the top's run first caught 24 of 30, under the
  85% bar. Cases added to `long_packets`, `malformed` and `teardown`
  catch top 3 and 19 and partition 27 and 101, each seen to fail with its
  mutant switched on. Partition 19, 21, 91, 93, 102 and 106 and top 22,
  23, 24, 27 and 108 survive. Top 27 reorders two waiters for one record
  only with a delayed fetch from slot 8, which no case could build, and
  stays open; the others change no outcome that the bench could show
  (timing only, an order the interface leaves free, or windows that no
  run reaches). The top's bar is met with one mutant to spare.
- A slot's recall check compares the lease number only, and a recall does
  not name its home, so a recall from one home can reach a slot that holds
  a record of another home under an equal lease number, and the slot acts
  on it against the interface (Record lease protocol). Outcomes stay the
  same, but the record makes an extra round trip (runs/bench.rst, "The
  slot's recall check"). The fix, the home in the recall and compared by
  the slot, is an RTL change and is not made. The sign-off bench has no
  case for it, since it cannot read the counters.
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
  A slice sends write-backs lowest slot first, so under sustained
  write-back traffic a freeing write-back can wait longer than the 320
  cycles allow for; this was found by reading the RTL and has not been run.
  The bench holds an INIT into a nearly full home for 136 cycles after a
  refused INIT's verdict, which its traffic meets without loading the
  write-back channel.
  Whether a packet accepted 64 cycles after a verdict can miss one of its
  updates has not been checked.
- The workload run prints its rate figures but does not fail on them, so
  only the sign-off command's goals check, which CI does not run, fails a
  rate under 1000. Top mutant 109 dropped the four-chunk rate to 960
  chunks a kilocycle and passed the workload run.
- The write buffer's fourth entry kept every kilocycle at 1000 verdicts in
  the bench's four random draws and in sixteen more seeds run outside
  it (`+test=random_rate`); no proof shows that a fetch never waits for an
  entry at one packet a cycle.
- The bench times one-chunk packets with up to seven address records. The
  walker's rule gives up to eleven within the bound (doc/plan.rst,
  "Latency"), the interface sets no limit, and a packet with more address
  records than that is not timed.
- `EPOCH_PERIOD` of 16 was measured without traffic. Traffic defers the
  scrubber (interface, Ageing) by an amount not measured.
- The cycle model of the lease protocol (`model/lease_cycles.m`) has the
  home's two lanes and write buffer but writes queue heads and waiter
  links in the cycle of their operation, where the RTL writes them a
  cycle later (design review case 31). It was not run again after that
  change or after the fourth buffer entry, and it holds one record per
  home, so the per-bank writes are not model-checked.
- An INIT whose initiate tag is 0 creates a record, as the interface's
  rules give, where RFC 4960 (section 3.3.2) has the receiver abort it.
- The bench's random address groups with deletes have not been seen to
  fail on a bad input. The restart case after a SHUTDOWN covers the INIT
  ACK on a remote restart and the COOKIE ECHO on a local one, not the
  other pairs.
- Design review case 29: an established association whose INIT ACK
  changed no handles keeps its INIT's open index entries, so a claim from
  a record that holds its initiate tag can still take them.
- `make signoff` has not been run whole, for the time given above.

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
of fcc2477 (`slice-reflected-9`) the edit adds 136 cells, swaps 110 to
SLVT and moves 5 pins, and after it no register, output or macro pin
differs from the patched synthesis; no sign-off check has been run on that
edit. On the placement and clock tree databases of cd19a67 (`slice-place-11` and
`slice-cts-12`) the script of 612bf13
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

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, cts, global_route, detail_route, eco, eco_route, skew_eco, vt_swap, last_eco, route_repair, final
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
