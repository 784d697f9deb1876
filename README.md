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

This is the first full pass through the flow, not signed off. The RTL of
both levels passes the top-level testbench and meets the throughput and
latency figures. The last complete partition layout (af83758) routes with
no router violations after a timing ECO and has a GDS and hand-off views.
Its fourth `signoff run` failed slack, electrical and rtl, and was
unfinished when its figures were recorded. The partition has since been
rebuilt from synthesis (04cc30a) with the RTL's state encodings kept, for
the rtl check, and a second ECO that swaps delay cells only where hold
allows. That ECO's hold repair added 2,543 buffers, and its route did not
converge (4,293 violations after nine optimization passes,
`slice-eco-route-2`), so it was stopped. There is no layout, sign-off run
or view of this build yet. The top level was built on the partition's
earlier views (layout of ef1b40a) at 2449be4: it routes with no violations
in 58 minutes, has a GDS that takes in the partition's, and each scan
chain of both levels shifts on the routed netlists. Its first whole
`signoff run` passes 24 checks and misses slack, electrical, clocks, ir
and levels (see [runs/top_route.rst](runs/top_route.rst)), each in
`signoff/pending`. The top's clock, power grid and electrical repair steps
have since changed and were judged at global route only, on the
partition's clock-tree views (`top-groute-12`, estimates).
Figures name the run and commit that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, b77360d |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, b77360d |
| one hot association, packets per kilocycle | at least 1000 | 1000 | bench, workload, b77360d |
| one-chunk latency, descriptor to verdict | at most 20 cycles | 19 | bench, workload, b77360d |
| mutants caught, partition (all, control) | 85%, 70% | 100%, 75% | mutants, b77360d |
| mutants caught, top (all, control) | 85%, 70% | 93.3%, 90% | mutants, b77360d |
| line and branch coverage, partition | 90%, 90% | 99.0%, 97.7% | make coverage, 40723bb |
| line and branch coverage, top | 90%, 90% | 100%, 100% | make coverage, 40723bb |
| partition cells at synthesis (estimate) | about 26,000 | 77,324 (69,673 without buffers and ties) | size, 9aafec6 |
| placed setup slack at SS, partition | about -53 ps or better | -12.0 ps | slice-place-6, b77360d |
| placed setup slack at SS, top | about -53 ps or better | -18.2 ps | top-place-6, 2449be4 |
| setup slack at SS after the clock tree, partition | 0 | -27.1 ps | slice-cts-6, 04cc30a |
| setup slack at SS after the clock tree, top | 0 | -115.1 ps (estimate) | top-cts-6, 2449be4 |
| global route overflow, partition | 0 | 22, left to the detailed router | slice-groute-11, 04cc30a |
| global route overflow, top | 0 | 0 | top-groute-12, 1468927 (partition clock-tree views) |
| detailed route violations, top | 0 | 0 after 8 passes, 58 min | top-droute-2, 2449be4 |
| detailed route violations, partition | 0 | 0 after 10 passes, 1 h 46 min (ECO route) | slice-eco-route-1, af83758 |
| detailed route violations, partition, second ECO | 0 | 4,293 after 9 passes, stopped | slice-eco-route-2, 34f32a0 |
| detailed route violations, partition, third ECO | 0 | 0 after 7 passes, 1 h 41 min | slice-eco-route-3, 32b03f0 |
| setup slack at SS, routed partition, sign-off | 0 | -34.1 ps, 296 endpoints | slice-signoff-5, 32b03f0 layout |
| hold slack, routed partition, sign-off (TT, FF) | 0 | -0.6 ps, -4.2 ps (1 endpoint) | slice-signoff-5, 32b03f0 layout |
| slew at SS, routed partition, sign-off | at most 0.32 ns | 13 pins over, worst 0.63 ns | slice-signoff-5, 32b03f0 layout |
| static IR drop, partition, sign-off (VDD, VSS) | at most 0.5% | 0.51%, 0.57% | slice-signoff-5, 32b03f0 layout |
| power, partition, sign-off (estimate) | no limit set | 80.1 mW | slice-signoff-5, 32b03f0 layout |
| setup slack at SS, routed top, sign-off | 0 | -163.5 ps, 1,502 endpoints | top-signoff-1, 2449be4 layout |
| hold slack at FF, routed top, sign-off | 0 | -12.6 ps (14 endpoints) | top-signoff-1, 2449be4 layout |
| static IR drop, top, sign-off (VDD, VSS) | at most 2.5% | 6.5%, 5.9% | top-signoff-1, 2449be4 layout |
| flat timing across both levels (SS setup, FF hold) | 0 | -163.5 ps, -12.6 ps | make flat-timing, aaa5e54 |
| scan shift through every chain, routed | every chain | 4 slice chains and 2 top chains shift | make scan-shift, aaa5e54 |
| top utilization, routed | no target set | 83.5% | measure_layout, top-final-1 |
| partition utilization, routed | 52% | 52.8% (missed) | measure_layout, slice-final-4 |
| SLVT share of cells, partition, routed | at most 32% | 2.2% | measure_layout, slice-final-4 |
| clock insertion at SS and FF, partition | no limit set | 218 to 297 ps (skew 79 ps), 125 to 172 ps (skew 47 ps) | measure_clocks, slice-final-4 |

### Routed outlines

The outlines that the routed layouts use, as `scripts/measure_layout.tcl`
reads them from the final databases (partition layout of ef1b40a, top
layout of 2449be4; run `outline-1`). They are stated here so that
later layouts can take them as goals.

| level | die (box) | core: rows and macros | utilization, routed |
|---|---|---|---|
| `sat_slice` | 226.0 x 235.0 um | 50,682 um2 | 52.5% (target 52%) |
| `sat_top` | 590.0 x 486.0 um, notched | 262,059 um2, the four slices counted as macros | 83.5% |

## Open

- Partition route after the second ECO (`slice-eco-route-2`): the
  violations fell from 36,606 to 4,293 in nine passes and then barely
  moved, with two to four of the twelve threads busy, so the run was
  stopped. Its hold repair, at a 15 ps margin in place of 5 ps, added
  2,543 buffers where the first ECO added 98, which is the likely cause.
  The ECO stage now repairs hold with a 10 ps margin, which adds 463
  buffers (`slice-eco-5`); its route has not been run (see
  [runs/slice_route.rst](runs/slice_route.rst)).
- Partition setup: -257.7 ps at SS with 152 endpoints in the last layout
  (slice-signoff-4). The worst three receive ports passed three HB4 delay
  cells, of which the first ECO made only the slowest a buffer. The ECO
  ([flow/eco.tcl](flow/eco.tcl)) now swaps each delay cell of a failing
  path for the fastest cell that keeps hold at all three corners (96
  swapped in `slice-eco-4`); no routed layout has judged it yet. The placer
  also packs the logic at 0.6 against the pins and leaves the south-east
  quarter empty, which the next full build should change.
- Partition electrical: 10 slew pins and one capacitance pin in the last
  layout, all at the three receive ports above.
- Partition rtl check: 6,976 registers' next states and 552 SRAM inputs
  differ from the RTL, with 36 RTL and 232 netlist registers unpartnered,
  in both the third and fourth runs. equiv and gatesim pass. The causes
  read were in synthesis: Yosys re-encoded four state registers one-hot
  (its `fsm` pass), and merged each of the chunk buffer's slot rings into
  one memory word. Synthesis now runs with `-nofsm` and the rings are
  packed arrays (04cc30a), which keeps the RTL's names in the synthesized
  netlist; the check has not run on a layout of it.
- The partition's utilization after routing is 52.5% against its 52%
  target.
- Top timing: -163.5 ps at SS in sign-off and in flat timing (layout of
  2449be4). The worst paths cross from the AXI slave (`clk_axi`) into the
  register file (`clk`). The `clk_axi` tree is now balanced against the
  clk flops that it meets, but at global route these already share its
  mean arrival, and the miss (-153.2 ps, `top-groute-12`, estimate) is
  mostly the 5% derate on two trees of about 1 ns that share no path.
  Closing it needs a shorter or shared insertion delay. The worst
  slice-boundary paths are the crossbars' same-cycle readies (-96.4 ps at
  global route). Hold misses by up to 12.6 ps at FF. In shift mode `rst_n`
  missed hold into the core reset synchronizer by 176 ps, since its first
  stage is clocked 181 ps after the port register that the input delay
  counts from. The shift SDC now gives the asynchronous resets the
  functional mode's one-period bound and no hold check; no whole sign-off
  has run on it.
- Top electrical, clocks and IR (layout of 2449be4): 66 pins over the slew
  limit at SS, port-register skew of 85 ps against 53 ps, clock-pin slew
  of 236 ps at the AXI slave, and static drop of 6.5% (VDD) and 5.9% (VSS)
  against the top's 2.5% share, whose worst node is a slice's centre,
  where the check puts the slice's whole power. Since then, the top ties
  each constant slice pin on its own, moves input port buffers to their
  pins and repairs slew before the route (2 pins left at global route),
  groups the slave's clock pins under buffers of their own (11.6 ps of
  clock-pin slew), and feeds the strips between and beside the slices from
  M7, where pdngen had dropped their vias (`top-pdn-2`). None of this has
  been routed, and no IR analysis has run on the new grid.
- The top has not been built on a routed partition since ef1b40a.
- A partition detailed route takes about 1.75 hours and 44 GB, so it
  cannot run beside another route or a sign-off run. The route before the
  ECO now stops after its initial pass (26 minutes, `slice-droute-6`),
  since the ECO's route replaces it.
- `make signoff` has not been run whole; its steps were run one by one on
  the layouts above.
- Partition size: 77,324 cells against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst):
  five at the partition and four at the top. That none of them changes an
  outcome at the ports rests, for top mutants 30 and 108, on the reasoning
  there, not on a run.
- RTL freeze has not been declared. The top's slice-boundary misses may
  still call for RTL changes, and cases 24 and 26 above are open.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check on
both levels, the flow of `sat_slice` through global placement, `signoff run
--early` on both levels, the floorplan and scan check, and the coverage
count. Other targets:

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, cts, global_route, detail_route, eco, eco_route, final
    make route LEVEL=sat_slice     # the partition to GDS with its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC)
    make gds LEVEL=sat_top         # the top to GDS, building the partition first
    make signoff                   # both levels to GDS, signoff run on each, then make own-checks
    make own-checks                # scan shift, four-state reset, flat timing, layout and clock figures
    make bench-open                # directed runs of behaviour not yet built (expected to fail)
    make check-floorplan           # floorplan and scan targets on a placed database
    make coverage                  # line and branch coverage of the RTL per level, 90% needed (in make ci)
    make model                     # the Murphi models of the record lease protocol

## Tools

The project needs the machine's `signoff` command, which is the sign-off:
only its SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, `jq`, GNU
make, KLayout's Python module (`$PYTHON_EXE`) for the GDS and pictures, and
`rumur` for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a link
to a cache folder.
