# Godetia-SAT

Godetia-SAT is the SCTP association tracker of a mobile-core signaling
firewall. Every cycle it takes one packet descriptor and a beat of up to four
chunk records from the packet classifier, finds each packet's association,
checks every chunk against the association's record, and returns one verdict
per packet in arrival order. It is built in ASAP7 at 937.5 MHz as a top
level, `sat_top`, around four copies of one hardened partition, `sat_slice`,
with 32 SRAM macros.

![sat_slice after detailed routing, cells coloured by unit](runs/sat_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats,
registers and resets are in [doc/interface.rst](doc/interface.rst), and the
design review is in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/runs.rst).

## Status

This is the first full pass through the flow, not signed off. The RTL of
both levels passes the top-level testbench and meets the throughput and
latency figures. The partition was rebuilt on ef1b40a with the crossbar
transmit register on a plain enable, register names kept through
synthesis, setup repair after the clock tree, port buffers and a slew
repair after hold repair. It routes with no router violations and has a
GDS and hand-off views. Its `signoff run` on that layout passes drc, lvs
(metal traced, since the kit has no device deck), equiv, gatesim,
crossings, parasitics, power and the other checks listed in
[runs/slice_route.rst](runs/slice_route.rst). It misses slack, electrical,
rtl and ir, and has no row in runs/signoff.csv for its record check; all
five stand in `signoff/pending`. The top level routes globally with
no overflow on the partition's clock-tree views, and misses setup there by
130 ps (estimate). It has no detailed route, GDS or sign-off run.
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
| placed setup slack at SS, top | about -53 ps or better | -22.8 ps (estimate, partition's clock-tree views) | top-place-5, 0ca30bc |
| setup slack at SS after the clock tree, partition | 0 | -45.2 ps | slice-cts-5, 0614727 |
| setup slack at SS after the clock tree, top | 0 | -116.5 ps (estimate) | top-cts-5, ef1b40a |
| global route overflow, partition | 0 | 33, cleared by the detailed router | slice-groute-10, ef1b40a |
| global route overflow, top | 0 | 0 (estimate) | top-groute-8, ef1b40a |
| detailed route violations, partition | 0 | 0 after 12 passes, 1 h 32 min | slice-droute-4, ef1b40a |
| setup slack at SS, routed partition, sign-off | 0 | -107.1 ps, 1,652 endpoints | signoff run, ef1b40a layout |
| hold slack, routed partition, sign-off (TT, FF) | 0 | -1.7 ps (1 endpoint), -11.6 ps (24) | signoff run, ef1b40a layout |
| slew at SS, routed partition, sign-off | at most 0.32 ns | 20 pins over, worst 0.49 ns | signoff run, ef1b40a layout |
| static IR drop, partition, sign-off (VDD, VSS) | at most 0.5% | 0.53%, 0.56% | signoff run, ef1b40a layout |
| power, partition, sign-off (estimate) | no limit set | 80.1 mW | signoff run, ef1b40a layout |
| partition utilization, routed | 52% | 52.5% (missed) | measure_layout, slice-final-2 |
| SLVT share of cells, partition, routed | at most 32% | 1.8% | measure_layout, slice-final-2 |
| clock insertion at SS and FF, partition | no limit set | 206 to 296 ps (skew 90 ps), 118 to 172 ps (skew 54 ps) | measure_clocks, slice-final-2 |

## Open

- Partition setup (-107.1 ps at sign-off): the worst endpoints are now
  receive-port flops whose inputs pass through two HB4 hold delay cells.
  The hold repair added them with a 40 ps input margin, and they were
  legalised far apart in the strip of port flops inside the pins. The
  same cells carry the 20 pins over the slew limit. The placer packs the
  logic at its target density of 0.6 against the pins while the
  south-east quarter of the core stays nearly empty (see the picture), and
  that strip also needs 95% of M4 to M6 in global routing. The next build
  should spread the logic into that room.
- A timing ECO stage on the routed database (`make eco`,
  [flow/eco.tcl](flow/eco.tcl)) has been run once, as a trial outside make,
  through its repairs. Estimated on the changed nets, setup went from
  -99.8 ps to -25.7 ps with 741 cells resized, and hold met its 5 ps
  margin with 98 buffers. Its incremental detailed route was killed twice
  by the machine's memory limit (at 27 and 35 GB) while a sign-off run
  shared the machine, so it has no routed result. The final stage does not
  read it yet.
- Partition IR drop: 0.53% on VDD and 0.56% on VSS against 0.5%, at the
  SRAM clock buffers on the core's north and south edges.
- Sign-off's rtl check now matches the registers by name (17,907), but
  finds 6,976 registers' next states and 552 SRAM inputs different from
  the RTL, with 36 RTL and 232 netlist registers left without a partner.
  equiv (netlist against synthesis) and gatesim pass. The cause has not
  been read.
- The partition's utilization after routing is 52.5% against its 52%
  target.
- Top level: it routes globally with no overflow at a target density of
  0.30, but misses setup by 130 ps at global route on the partition's
  clock-tree views. Its clock reaches its registers at about 842 ps at SS,
  set by the path from the clock port to the farthest slice's pin plus the
  slice's own tree (see [runs/top_place.rst](runs/top_place.rst)). The top
  still needs a build on the routed partition's views, its detailed route,
  GDS, sign-off run, flat timing, shift simulation on routed netlists and
  IR drop. The crossbar's same-cycle ready from one slice to another was
  535 ps against 450 ps left in the last reading (top-cts-3).
- A partition detailed route takes about 1.5 to 3 hours and 40 GB, so two
  cannot run side by side, nor a route beside a sign-off run.
- Partition size: 77,324 cells against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst):
  five at the partition and four at the top. That none of them changes an
  outcome at the ports rests, for top mutants 30 and 108, on the reasoning
  there, not on a run.
- RTL freeze has not been declared, since the partition's and the top's
  timing may still call for RTL changes.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check on
both levels, the flow of `sat_slice` through global placement, `signoff run
--early` on both levels, the floorplan and scan check, and the coverage
count. Other targets:

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, cts, global_route, detail_route, eco, final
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
