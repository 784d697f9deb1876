# Godetia-SAT

Godetia-SAT is the SCTP association tracker of a mobile-core signaling
firewall. Every cycle it takes one packet descriptor and a beat of up to four
chunk records from the packet classifier, finds each packet's association,
checks every chunk against the association's record, and returns one verdict
per packet in arrival order. It is built in ASAP7 at 937.5 MHz as a top
level, `sat_top`, around four copies of one hardened partition, `sat_slice`,
with 32 SRAM macros.

![sat_slice after placement](runs/sat_slice_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats,
registers and resets are in [doc/interface.rst](doc/interface.rst), and the
design review is in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/runs.rst).

## Status

This is the first full pass through the flow, not signed off. The RTL of
both levels passes the top-level testbench and meets the throughput and
latency figures. The partition meets its placed timing target, misses
setup by about 200 ps after the clock tree, and routes globally without
overflow, but its detailed route has not yet finished. The top level is
placed and globally routed, and its detailed route has not converged.
Neither level has a GDS or a sign-off run yet. Figures name the commit of
the run that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, b889d65 |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, b889d65 |
| one hot association, packets per kilocycle | at least 1000 | 1000 | bench, workload, b889d65 |
| one-chunk latency, descriptor to verdict | at most 20 cycles | 19 | bench, workload, b889d65 |
| mutants caught, partition (all, control) | 85%, 70% | 100%, 75% | mutants, 886c843 |
| mutants caught, top (all, control) | 85%, 70% | 93.3%, 90% | mutants, 2f31e6f |
| line and branch coverage, partition | 90%, 90% | 99.0%, 97.5% | coverage, b889d65 |
| line and branch coverage, top | 90%, 90% | 100%, 100% | coverage, b889d65 |
| partition cells at synthesis (estimate) | about 26,000 | 77,324 (69,673 without buffers and ties) | size, 9aafec6 |
| partition utilization, placed | 52% | 47% (50% after the clock tree) | slice-place-5, 6162b3d |
| placed setup slack at SS, partition | about -53 ps or better | 0.0 ps | slice-place-5, 6162b3d |
| placed setup slack at SS, top, test ports held | about -53 ps or better | -182.9 ps | top-place-2, ce80761 |
| setup slack at SS after the clock tree, partition | 0 | -178.1 ps | slice-cts-3, 886c843 |
| hold slack after the clock tree, partition (SS, FF) | 0 | -2.2 ps, -25.3 ps | slice-cts-3, 886c843 |
| setup slack at SS after global route, partition | 0 | -203.7 ps | slice-groute-3, 886c843 |
| global route overflow, partition and top | 0 | 0 and 0 | slice-groute-3 886c843, top-groute-3 ce80761 |
| SLVT share of cells, partition | at most 32% | 1.1% | slice-place-5, 6162b3d |

## Open

- Partition timing after the clock tree (-178.1 ps): each clock gate's
  clock arrives ahead of the flops that launch its enable, by the depth of
  the subtree below it, and the worst enables carry close to a cycle of
  logic. The clock stage skips setup repair while it misses by more than a
  tenth of the period, and a trial showed that the repair alone would gain
  about 95 ps. The response transmit gate, whose enable is the crossbar's
  ready, needs a plain enable flop. See [runs/slice_cts.rst](runs/slice_cts.rst).
- Partition hold: 12,786 hold buffers and delay cells at the clock tree,
  three quarters of the misses being scan shift paths, and -25.3 ps left at
  FF.
- Partition detailed route: 40,735 violations after the first pass, most
  on M2, and 7,145 after the second, not yet finished (see [runs/slice_route.rst](runs/slice_route.rst)).
  A route takes 33 GB, so two cannot run side by side.
- Top level: placed at -182.9 ps with the test ports held, globally routed
  without overflow, and its detailed route has not converged. No GDS, hand-off
  views, sign-off run, flat timing, shift simulation on routed netlists or
  IR drop exist yet for either level.
- Partition size: 77,324 cells against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst):
  five at the partition and four at the top. None of them changes an
  outcome that the bench could show at the ports.
- RTL freeze has not been declared.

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
