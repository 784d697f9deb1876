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
latency figures. The partition is routed with no router violations, has a
GDS and hand-off views, and has had its first whole `signoff run` (layout
of 2bb5020), which fails on setup, hold, slew, port buffers, register names and
parasitics as listed in `signoff/pending`. The top level meets its placed
timing target on the partition's clock-tree views, misses setup by 85 ps
after its clock tree, and its global route still overflows by two in the
write-back crossbar, so it has no detailed route, GDS or sign-off run.
Figures name the commit of the run that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, b889d65 |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, b889d65 |
| one hot association, packets per kilocycle | at least 1000 | 1000 | bench, workload, b889d65 |
| one-chunk latency, descriptor to verdict | at most 20 cycles | 19 | bench, workload, b889d65 |
| mutants caught, partition (all, control) | 85%, 70% | 100%, 75% | mutants, 886c843 |
| mutants caught, top (all, control) | 85%, 70% | 93.3%, 90% | mutants, 2f31e6f |
| line and branch coverage, partition | 90%, 90% | 99.0%, 97.7% | coverage, 2f31e6f |
| line and branch coverage, top | 90%, 90% | 100%, 100% | coverage, 2f31e6f |
| partition cells at synthesis (estimate) | about 26,000 | 77,324 (69,673 without buffers and ties) | size, 9aafec6 |
| partition utilization, placed | 52% | 47% (50% after the clock tree) | slice-place-5, 6162b3d |
| placed setup slack at SS, partition | about -53 ps or better | 0.0 ps | slice-place-5, 6162b3d |
| placed setup slack at SS, top | about -53 ps or better | -6.6 ps (estimate, partition's clock-tree views) | top-place-4, 7c4c25d |
| setup slack at SS after the clock tree, top | 0 | -85.5 ps (estimate, same views) | top-cts-3, 7c4c25d |
| setup slack at SS after the clock tree, partition | 0 | -178.1 ps | slice-cts-3, 886c843 |
| hold slack after the clock tree, partition (SS, FF) | 0 | -2.2 ps, -25.3 ps | slice-cts-3, 886c843 |
| setup slack at SS after global route, partition | 0 | -201.8 ps | slice-groute-4, 518c2ea |
| global route overflow, partition | 0 | 0 | slice-groute-4, 518c2ea |
| global route overflow, top | 0 | 2 | top-groute-7, 7c4c25d |
| detailed route violations, partition | 0 | 0 after five passes | slice-droute-3, 518c2ea |
| setup slack at SS, routed partition, sign-off | 0 | -189.6 ps, 1,845 endpoints | signoff run, 2bb5020 layout |
| hold slack at FF, routed partition, sign-off | 0 | -29.3 ps, 114 endpoints | signoff run, 2bb5020 layout |
| partition utilization, routed | 52% | 51.8% | measure_layout, slice-final-1 |
| SLVT share of cells, partition, routed | at most 32% | 1.0% | measure_layout, slice-final-1 |
| clock insertion at SS and FF, partition | no limit set | 219 to 300 ps, 126 to 173 ps | measure_clocks, slice-final-1 |

## Open

- Partition setup (-189.6 ps at sign-off): the worst endpoints are clock-gate
  enables, whose clock arrives ahead of the flops that launch the enable by
  the depth of the subtree below the gate. The clock stage skips setup
  repair while it misses by more than a tenth of the period, and a trial
  showed that the repair alone would gain about 95 ps. The response
  transmit gate, whose enable is the crossbar's ready, needs a plain enable
  flop. See [runs/slice_cts.rst](runs/slice_cts.rst).
- Partition hold (-29.3 ps at FF, 114 endpoints) at the receive-bus port
  flops, 36 pins over the slow corner's slew limit behind hold delay cells,
  and 49 ports that meet logic with no buffer between.
- Sign-off's rtl check cannot match about 15,500 registers of the routed
  partition to the RTL, because they lost their RTL names in synthesis.
  Its drc, lvs (metal traced, no device deck in the kit), equiv, gatesim
  and crossings checks pass.
- The partition's scan output buffers had brackets in their names, so
  sign-off left eight nets without parasitics. Fixed for the next build
  (c27108e), not yet rebuilt.
- Top level: its global route overflows by two in the write-back crossbar,
  because the placer packs the spine at a density of 0.6 while the top's
  logic fills 13.7% of its rows. The top needs a lower target density and a
  rebuild on the routed partition's views. Then its detailed route, GDS,
  sign-off run, flat timing, shift simulation on routed netlists and IR drop.
  The crossbar's same-cycle ready from one slice to another needs 535 ps of
  the 450 ps that the slices' clocks and views leave (see [runs/top_place.rst](runs/top_place.rst)).
- A partition detailed route takes about 3 hours and 40 GB, so two cannot
  run side by side.
- Partition size: 77,324 cells against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst):
  five at the partition and four at the top. None of them changes an
  outcome that the bench could show at the ports.
- RTL freeze has not been declared, since the partition's clock-gate
  enables still call for an RTL change.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check on
both levels, the flow of `sat_slice` through global placement, `signoff run
--early` on both levels, the floorplan and scan check, and the coverage
count. Other targets:

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, cts, global_route, detail_route, final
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
