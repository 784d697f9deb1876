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

This is the trial netlist, not signed off. The RTL of both levels passes the
top-level testbench and meets the throughput and latency figures. The
partition is placed, but its slow-corner timing is far from closed and its
cell count is over the estimate. Figures name the commit of the run that
gave them.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, 1f43e8c |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, 1f43e8c |
| one hot association, packets per kilocycle | at least 1000 | 1000 | bench, workload, 1f43e8c |
| one-chunk latency, descriptor to verdict | at most 20 cycles | 18 | bench, workload, 1f43e8c |
| partition cells (estimate) | about 26,000 | 68,487 (61,443 without buffers) | synthesis, 1f43e8c |
| partition utilization | 52% | 68% (placed, before the clock tree) | slice placement, 1f43e8c |
| placed setup slack at SS, partition | about -53 ps or better | -848 ps | slice placement, 1f43e8c |
| mutants caught, partition | 85% and 70% | 73% and 60% | mutants, see runs |

## Open

- Partition timing: the slot-to-walker path crosses the slot select, the
  walker's rules and the slot update in one cycle (-848 ps). The record
  home, chunk buffer and sequencer also miss by 250 to 750 ps. The RTL has
  to be pipelined further.
- Partition size: 68,487 cells against the estimate of 26,000. The ten
  256-bit slots with their read and write ports, the lock table and the
  receive queues dominate.
- Mutants: survivors in the slot and home control logic need better tests.
  The check cannot start while the contention run fails.
- The contention run fails: a sequencer job inserts index pairs that another
  slice's packet gained, so the update counters read one `present` too
  many. Verdicts are not affected.
- One slice alone reaches 500 to 767 one-chunk packets a kilocycle of
  distinct associations, short of the one a cycle that ten slots should
  give.
- The top level is synthesized but not yet placed with the partition's
  abstract, and the spine's global route has not been run.
- Design review cases 24 (association restart) and 26 (INIT retried to a
  second address) have no fix yet.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check on
both levels, the flow of `sat_slice` through global placement, `signoff run
--early` on both levels and the floorplan and scan check. Other targets:

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, abstract
    make check-floorplan           # floorplan and scan targets on a placed database
    make coverage                  # line and branch coverage of the RTL per level, 90% needed (in make ci)
    make model                     # the Murphi models of the record lease protocol

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, `jq`, GNU
make, and `rumur` for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and can be a link
to a cache folder.
