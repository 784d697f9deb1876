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
latency figures. The partition meets its placed timing target and is being
taken to detailed routing, where it still misses setup after the clock
tree. The top level is placed and globally routed, and its detailed route
has not yet converged. Figures name the commit of the run that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, fd17018 |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, fd17018 |
| one hot association, packets per kilocycle | at least 1000 | 1000 | bench, workload, fd17018 |
| one-chunk latency, descriptor to verdict | at most 20 cycles | 19 | bench, workload, fd17018 |
| mutants caught, partition (all, control) | 85%, 70% | 100%, 75% | mutants, eedeb19 |
| mutants caught, top (all, control) | 85%, 70% | 86.7%, 80% | mutants, 001d4c4 |
| line and branch coverage, partition | 90%, 90% | 99.0%, 97.3% | coverage, b8328f2 |
| line and branch coverage, top | 90%, 90% | 100%, 100% | coverage, b8328f2 |
| partition cells at synthesis (estimate) | about 26,000 | 77,324 (69,673 without buffers and ties) | size, 9aafec6 |
| partition utilization, placed | 52% | 47% | slice-place-4, fd17018 |
| placed setup slack at SS, partition | about -53 ps or better | -2.6 ps (TNS -5.3 ps) | slice-place-4, fd17018 |
| placed setup slack at SS, top, test ports held | about -53 ps or better | -182.9 ps | top-place-2, ce80761 |
| setup slack at SS after the clock tree, partition | 0 | -249.2 ps | slice-cts-2, fd17018 |
| hold slack after the clock tree, partition (SS, FF) | 0 | -45.1 ps, -37.6 ps | slice-cts-2, fd17018 |
| global route overflow, partition and top | 0 | 0 and 0 | slice-groute-2 fd17018, top-groute-3 ce80761 |
| SLVT share of cells, partition | at most 32% | 0.9% | slice-place-4, fd17018 |

## Open

- Partition timing after the clock tree: each clock gate drives a subtree
  about 200 ps deep, so its enable loses that much against flops at the
  leaves, and the worst enables carry about 1 ns of logic from the record
  home. The clock stage skips setup repair while it misses by more than a
  tenth of the period. Splitting the gates into clones of 16 flops with no
  subtree won back about 70 ps in a trial run and was not kept (see
  runs). The enables need a stage in the RTL.
- Partition hold: 13,421 hold buffers at the clock tree, stopped at the
  repair's buffer limit, and about 200 port flops on the receive buses
  still miss hold against the port budget by up to 52 ps.
- Top level: the detailed route has not converged, so the top has no GDS
  and no sign-off run yet, and the flat timing, shift simulation and IR
  drop on the routed netlists of both levels have not been run.
- Partition size: 77,324 cells against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench at both levels are listed in
  [runs/bench.rst](runs/bench.rst).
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

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, `jq`, GNU
make, and `rumur` for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a link
to a cache folder.
