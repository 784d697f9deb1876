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
latency figures. The partition was rebuilt from synthesis at 04cc30a (the
RTL's state encodings kept, for the rtl check) and routed after a timing
ECO whose hold repair runs at a 10 ps margin (32b03f0): its route converged
with no violations in seven passes (`slice-eco-route-3`), and it has a
GDS and hand-off views. Its fifth `signoff run` (`slice-signoff-5`)
passes 23 checks, drc, lvs, routing, clocks, equiv and gatesim among
them, and leaves slack (-34.1 ps setup at SS, one hold endpoint at
-4.2 ps), electrical (13 slew pins), ir (0.51% and 0.57% against 0.5%) and
rtl (two registers) open. The top was rebuilt on those views at 024b14d
with new clock steps: it routes with no violations in 51 minutes and has
a GDS that takes in the partition's. Its second `signoff run`
(`top-signoff-2`) passes 24 checks, drc, lvs, routing, rtl and equiv
among them, and leaves slack (-147.6 ps setup at SS, -43.2 ps hold at
FF), electrical (3 slew pins), clocks (port-register skew 103 ps against
53 ps), ir (6.5% against 2.5%) and levels (the partition's own run is
open) open.
Every miss stands in `signoff/pending` with its figure and cause.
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
| partition cells at synthesis (estimate) | about 26,000 | 78,827 | size, slice-signoff-5 (netlist of 04cc30a) |
| placed setup slack at SS, partition | about -53 ps or better | -12.0 ps | slice-place-6, b77360d |
| placed setup slack at SS, top | about -53 ps or better | -18.2 ps | top-place-6, 2449be4 |
| setup slack at SS after the clock tree, partition | 0 | -27.1 ps | slice-cts-6, 04cc30a |
| setup slack at SS after the clock tree, top | 0 | -87.6 ps | top-cts-18, 024b14d |
| global route overflow, partition | 0 | 22, left to the detailed router | slice-groute-11, 04cc30a |
| global route overflow, top | 0 | 0 | top-groute-18, 024b14d |
| detailed route violations, top | 0 | 0 after 5 passes, 51 min | top-droute-3, 024b14d |
| detailed route violations, partition | 0 | 0 after 10 passes, 1 h 46 min (ECO route) | slice-eco-route-1, af83758 |
| detailed route violations, partition, second ECO | 0 | 4,293 after 9 passes, stopped | slice-eco-route-2, 34f32a0 |
| detailed route violations, partition, third ECO | 0 | 0 after 7 passes, 1 h 41 min | slice-eco-route-3, 32b03f0 |
| setup slack at SS, routed partition, sign-off | 0 | -34.1 ps, 296 endpoints | slice-signoff-5, 32b03f0 layout |
| hold slack, routed partition, sign-off (TT, FF) | 0 | -0.6 ps, -4.2 ps (1 endpoint) | slice-signoff-5, 32b03f0 layout |
| slew at SS, routed partition, sign-off | at most 0.32 ns | 13 pins over, worst 0.63 ns | slice-signoff-5, 32b03f0 layout |
| static IR drop, partition, sign-off (VDD, VSS) | at most 0.5% | 0.51%, 0.57% | slice-signoff-5, 32b03f0 layout |
| power, partition, sign-off (estimate) | no limit set | 80.1 mW | slice-signoff-5, 32b03f0 layout |
| setup slack at SS, routed top, sign-off | 0 | -147.6 ps, 1,605 endpoints | top-signoff-2, 024b14d layout |
| hold slack at FF, routed top, sign-off | 0 | -43.2 ps (42 endpoints) | top-signoff-2, 024b14d layout |
| slew at SS, routed top, sign-off | at most 0.32 ns | 3 pins over, worst 0.345 ns | top-signoff-2, 024b14d layout |
| static IR drop, top, sign-off (VDD, VSS) | at most 2.5% | 6.52%, 5.94% | top-signoff-2, 024b14d layout |
| flat timing across both levels (SS setup, FF hold) | 0 | -154.4 ps, -43.2 ps (-5.2 ps into u_slice2) | make flat-timing, flat-2, 024b14d layout |
| four-state reset simulation (RTL, synthesized netlists) | no control output unknown after reset | RTL view does not build in Icarus (miss); synthesized netlists: none unknown | make reset-sim, 024b14d |
| scan shift through every chain, routed | every chain | all 16 slice chains (four in each slice) and the top's 2 shift | make scan-shift, 024b14d layout |
| top utilization, routed | no target set | 83.6% | measure_layout, top-final-2 |
| partition utilization, routed | 52% | 52.8% (missed) | measure_layout, slice-final-4 |
| SLVT share of cells, partition, routed | at most 32% | 2.2% | measure_layout, slice-final-4 |
| clock insertion at SS and FF, partition | no limit set | 218 to 297 ps (skew 79 ps), 125 to 172 ps (skew 47 ps) | measure_clocks, slice-final-4 |
| clock insertion at SS and FF, top (clk) | no limit set | 408 to 613 ps (skew 206 ps), 255 to 364 ps (skew 110 ps) | measure_clocks, top-final-2 |

### Routed outlines

The outlines that the routed layouts use, as `scripts/measure_layout.tcl`
reads them from the final databases (partition layout of 32b03f0, top
layout of 024b14d, `make measurements`). They are stated here so that
later layouts can take them as goals.

| level | die (box) | core: rows and macros | utilization, routed |
|---|---|---|---|
| `sat_slice` | 226.0 x 235.0 um | 50,682 um2 | 52.8% (target 52%) |
| `sat_top` | 590.0 x 486.0 um, notched | 262,059 um2, the four slices counted as macros | 83.6% |

## Open

- Partition setup: -34.1 ps at SS at 296 endpoints (`slice-signoff-5`).
  The worst are the response port's: `rsp_tx_ready` reaches its port
  buffer over a wire of 130 ps at 261 ps of slew, and the output flops
  and their buffers stand away from the `rsp_tx_data` pins. The top moves
  its input port buffers to their pins at global route; the partition
  does not yet. The placer also packs the logic against the pins and
  leaves the south-east quarter empty.
- Partition hold: one scan input misses by 4.2 ps at FF and 0.6 ps at TT
  (`rsp_rx_data_q[242]` to `u_slots/g_record[0].record[82]`), which the
  ECO's 10 ps margin on estimated wires left short once routed.
- Partition electrical: 13 slew pins and one capacitance pin. The worst
  two are hold buffers that the ECO adds after its slew repair
  ([flow/eco.tcl](flow/eco.tcl) runs `repair_design` before the hold
  repair, not after it).
- Partition rtl check: two registers of the write-back port differ,
  because synthesis replaced `seq_update_data[3]` of the address
  sequencer (no reset, loaded only with a constant 1) by the constant.
  The fix is in the RTL. Of the fourth run's 6,976 differing registers,
  the rest are gone with `-nofsm` and the packed slot rings (04cc30a).
- Partition IR: 0.51% (VDD) and 0.57% (VSS) against 0.5%, at two SRAM
  clock buffers on the core's north edge, four rows in.
- The partition's utilization after routing is 52.8% against its 52%
  target (98,824 cells).
- Four-state reset simulation: the gate netlists pass, but the RTL view
  no longer builds in Icarus (`make reset-sim`): the chunk buffer's packed
  slot rings (04cc30a) are indexed by a loop variable inside a part
  select (`rtl/slice/chunk_buffer.sv` lines 129 and 156), which Icarus
  13.0 refuses. Verilator and Yosys take them. The fix is in the RTL.
- Top setup: -147.6 ps at SS at 1,605 endpoints in sign-off, -154.4 ps in
  flat timing (`top-signoff-2`, layout of 024b14d). The worst paths leave
  the slices into the crossbars, whose flops the top's clk tree clocks
  over a spread of 205.6 ps at SS (407.8 to 613.4 ps,
  `scripts/measure_clocks.tcl`), and u_slice2's pin hangs on a six-buffer
  spur 457 um from the port. The register file's write paths from the
  AXI slave, -153.2 ps at global route before, are no longer among the
  worst since clk_axi leads its partner flops by 160 ps. The crossbars'
  same-cycle readies between slices miss in flat timing by up to 140 ps.
- Top hold: -50.0 ps at SS and -43.2 ps at FF (42 endpoints at FF), on
  scan hops between the crossbars' flops about 200 ps apart in the tree.
  Hold was met after the clock stage and missed from global route on;
  the top has no timing ECO after its route.
- Top clocks: port-register skew 103.4 ps at SS against 53.3 ps, and
  clock-pin slew of 107 ps at TT at 11 pins in the distributor.
- Top electrical: 3 slew pins at SS (66 in `top-signoff-1`).
- Top IR: 6.52% (VDD) and 5.94% (VSS) against the top's 2.5% share, with
  the worst node at a slice's centre, where the check puts the slice's
  whole power; unchanged by the grid change.
- `make signoff` has not been run whole; its steps were run one by one
  on the layouts above, from the build cache.
- Partition size: 78,827 cells at synthesis against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst):
  five at the partition and four at the top. That none of them changes an
  outcome at the ports rests, for top mutants 30 and 108, on the reasoning
  there, not on a run.
- RTL freeze has not been declared. The runs above call for RTL changes
  (the sequencer's constant bit, the chunk buffer's rings for Icarus), the
  top's crossbar readies and register file paths may call for more, and
  cases 24 and 26 are open.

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
