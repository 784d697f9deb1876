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
latency figures. The partition was rebuilt from synthesis at 3d34dad with
two RTL fixes (the sequencer's constant bits outside their register, the
chunk buffer's rings in one process each), input port buffers moved to
their pins with an electrical repair at global route, and an ECO that
puts the SRAM clock buffers on the M5 straps and repairs slew again after
its hold repair. Its ECO route stopped at its fifteenth pass with 156
violations, all in one spot of the strip inside the receive pins
(`slice-eco-route-4`), and a route repair stage was stopped before it
finished, so the layout (`slice-final-5`) keeps them. Its sixth `signoff
run` (`slice-signoff-6`) passes 20 checks, rtl, equiv, gatesim,
crossings and mutants among them. Its ir (0.27% and 0.35%) and electrical
(no pin over) items are met, and the two checks failed only on their
pending rows from the run before, which are removed since. It fails drc
(26 markers), lvs (17 shorts), routing and clocks (port-register skew
55.0 ps against 53.3 ps, clock-pin slew at 5 pins), all at or beside that
spot, and leaves slack open (-17.3 ps setup at SS, -6.9 ps hold at FF at
one endpoint).
The partition's layout before it (32b03f0,
`slice-signoff-5`) was clean in drc, lvs and routing but left rtl, ir,
electrical and slack open. The top was last routed at 024b14d on that
earlier partition: its second `signoff run` (`top-signoff-2`) passes 24
checks, drc, lvs, routing, rtl and equiv among them, and leaves slack
(-147.6 ps setup at SS, -43.2 ps hold at FF), electrical (3 slew pins),
clocks (port-register skew 103 ps against 53 ps), ir (6.5% against 2.5%)
and levels open. On the new partition's views, with a clock stage that
now balances each clock gate's branch against the ungated registers, the
top was taken to global route only (`top-groute-22`: -112.0 ps setup,
-11.2 ps hold at SS and -14.0 ps at FF, against -118.6, -40.2 and
-36.3 ps on the earlier views and clock stage).
Every miss stands in `signoff/pending` with its figure and cause.
Figures name the run and commit that gave them.
The SRAM has a typical view only, so figures through it are estimates.

| target | limit | measured | run |
|---|---|---|---|
| packets per kilocycle, one-chunk packets | at least 1000 | 1000 | bench, workload, b77360d |
| least slice's chunks per kilocycle | at least 1000 | 1000 | bench, workload, b77360d |
| one hot association, packets per kilocycle | at least 1000 | 1000 | bench, workload, b77360d |
| one-chunk latency, descriptor to verdict | at most 20 cycles | 19 | bench, workload, b77360d |
| mutants caught, partition (all, control) | 85%, 70% | 100%, 75% | mutants, slice-signoff-6 |
| mutants caught, top (all, control) | 85%, 70% | 93.3%, 85% | mutants, CI dry run of 01601bd |
| line and branch coverage, partition | 90%, 90% | 99.0%, 97.7% | make coverage, 40723bb |
| line and branch coverage, top | 90%, 90% | 100%, 100% | make coverage, 40723bb |
| partition cells at synthesis (estimate) | about 26,000 | 78,852 | slice-synth-4, 3d34dad |
| placed setup slack at SS, partition | about -53 ps or better | -12.0 ps | slice-place-6, b77360d |
| placed setup slack at SS, top | about -53 ps or better | -18.2 ps | top-place-6, 2449be4 |
| setup slack at SS after the clock tree, partition | 0 | -45.7 ps | slice-cts-7, 3d34dad |
| setup slack at SS after the clock tree, top | 0 | -128.1 ps | top-cts-22, 63b410f (partition views of slice-final-5) |
| setup and hold slack at global route, top (SS; hold SS, FF) | 0 | -112.0 ps; -11.2 ps, -14.0 ps | top-groute-22, 63b410f |
| global route overflow, partition | 0 | 2, left to the detailed router | slice-groute-12, 3d34dad |
| global route overflow, top | 0 | 0 | top-groute-22, 63b410f |
| detailed route violations, top | 0 | 0 after 5 passes, 51 min | top-droute-3, 024b14d |
| detailed route violations, partition | 0 | 0 after 10 passes, 1 h 46 min (ECO route) | slice-eco-route-1, af83758 |
| detailed route violations, partition, second ECO | 0 | 4,293 after 9 passes, stopped | slice-eco-route-2, 34f32a0 |
| detailed route violations, partition, third ECO | 0 | 0 after 7 passes, 1 h 41 min | slice-eco-route-3, 32b03f0 |
| detailed route violations, partition, fourth ECO | 0 | 156 after 15 passes, 2 h 19 min (missed) | slice-eco-route-4, 0ce8386 |
| setup slack at SS, routed partition, sign-off | 0 | -17.3 ps, 110 endpoints | slice-signoff-6, layout of 3d34dad to 0ce8386 |
| routing, DRC and LVS, routed partition, sign-off | clean | 156 router violations, 26 DRC markers, 17 shorts in one spot (missed) | slice-signoff-6, layout of 3d34dad to 0ce8386 |
| hold slack, routed partition, sign-off (FF) | 0 | -6.9 ps (1 endpoint) | slice-signoff-6, layout of 3d34dad to 0ce8386 |
| slew at SS, routed partition, sign-off | at most 0.32 ns | none over | slice-signoff-6, layout of 3d34dad to 0ce8386 |
| static IR drop, partition, sign-off (VDD, VSS) | at most 0.5% | 0.27%, 0.35% | slice-signoff-6, layout of 3d34dad to 0ce8386 |
| power, partition, sign-off (estimate) | no limit set | 80.3 mW | slice-signoff-6, layout of 3d34dad to 0ce8386 |
| setup slack at SS, routed top, sign-off | 0 | -147.6 ps, 1,605 endpoints | top-signoff-2, 024b14d layout |
| hold slack at FF, routed top, sign-off | 0 | -43.2 ps (42 endpoints) | top-signoff-2, 024b14d layout |
| slew at SS, routed top, sign-off | at most 0.32 ns | 3 pins over, worst 0.345 ns | top-signoff-2, 024b14d layout |
| static IR drop, top, sign-off (VDD, VSS) | at most 2.5% | 6.52%, 5.94% | top-signoff-2, 024b14d layout |
| flat timing across both levels (SS setup, FF hold) | 0 | -154.4 ps, -43.2 ps (-5.2 ps into u_slice2) | make flat-timing, flat-2, 024b14d layout |
| four-state reset simulation (RTL, synthesized netlists) | no control output unknown after reset | none unknown in either view | make reset-sim, 3d34dad |
| scan shift through every chain, routed | every chain | all 16 slice chains (four in each slice) and the top's 2 shift | make scan-shift, 024b14d layout |
| top utilization, routed | no target set | 83.6% | measure_layout, top-final-2 |
| partition utilization, routed | 52% | 52.8% (missed) | measure_layout, slice-final-5 |
| SLVT share of cells, partition, routed | at most 32% | 2.3% | measure_layout, slice-final-5 |
| clock insertion at SS and FF, partition | no limit set | 351.8 to 453.9 ps (skew 102.1 ps), 206.9 to 275.3 ps (skew 68.4 ps) | measure_clocks 63b410f, slice-final-5 |
| clock insertion at SS and FF, top (clk) | no limit set | 597.6 to 830.7 ps (skew 233.1 ps), 381.5 to 523.7 ps (skew 142.2 ps) | measure_clocks 63b410f, top-final-2 |

### Routed outlines

The outlines that the routed layouts use, as `scripts/measure_layout.tcl`
reads them from the final databases (partition layout of `slice-final-5`,
top layout of 024b14d, `make measurements`). They are stated here so that
later layouts can take them as goals.

| level | die (box) | core: rows and macros | utilization, routed |
|---|---|---|---|
| `sat_slice` | 226.0 x 235.0 um | 50,682 um2 | 52.8% (target 52%) |
| `sat_top` | 590.0 x 486.0 um, notched | 262,059 um2, the four slices counted as macros | 83.6% |

## Open

- Partition route: the ECO's route of the rebuild stopped at its
  fifteenth pass with 156 violations, all within x 200 to 240 um and
  y 160 to 180 um among the receive ports' nets in the strip inside the
  pins (`slice-eco-route-4`), where sign-off finds DRC markers and shorts
  (`slice-signoff-6`). The ECO of 32b03f0 converged in seven passes; this
  one changed 1,262 cells against 832, after a global route stage that now
  adds an electrical repair (278 buffers). In the spot, cells cover 74%
  of the area in both layouts, a third of them hold buffers on the
  receive ports from the clock stage; which change tipped the route has
  not been read. The route repair stage
  ([flow/route_repair.tcl](flow/route_repair.tcl)) took the time of a full
  route in its first pass and was stopped, so it is outside the default
  flow. The placer also packs the logic into the northern two thirds and
  against the pins, and leaves the south-east quarter empty
  ([runs/sat_slice_route.png](runs/sat_slice_route.png)).
- Partition slack: -17.3 ps setup at SS at 110 endpoints (worst
  `rsp_rx_data_q[5]` into the walker) and -8.3 ps at the `rsp_tx_data[48]`
  output; hold -6.9 ps at FF at one scan hop in the record slots. The ECO
  judges these on its own estimates; there is no ECO on the final routed
  database.
- The partition's utilization after routing is 52.8% against its 52%
  target (98,841 cells).
- Top setup: -147.6 ps at SS at 1,605 endpoints in sign-off, -154.4 ps in
  flat timing (`top-signoff-2`, layout of 024b14d). The worst paths leave
  the slices into the crossbars, whose flops the top's clk tree clocks
  over a spread of 233.1 ps at SS (597.6 to 830.7 ps,
  `scripts/measure_clocks.tcl` with the final stage's SPEF; the script's
  own extraction had read 205.6 ps, a quarter short), and u_slice2's pin
  hangs on a six-buffer spur 457 um from the port, which sets the whole
  tree's insertion delay (runs/top_route.rst, "Clock gate branches"). The register file's write paths from the
  AXI slave, -153.2 ps at global route before, are no longer among the
  worst since clk_axi leads its partner flops by 160 ps. The crossbars'
  same-cycle readies between slices miss in flat timing by up to 140 ps.
- Top hold: -50.0 ps at SS and -43.2 ps at FF (42 endpoints at FF), on
  scan hops between the crossbars' flops about 200 ps apart in the tree.
  Hold was met after the clock stage and missed from global route on;
  the top has no timing ECO after its route. The clock stage now delays
  the clock gates' branches to the ungated registers (8c484f1), judged at
  global route only (-11.2 ps at SS, -14.0 ps at FF in `top-groute-22`);
  the top has not been routed with it.
- Top clocks: port-register skew 103.4 ps at SS against 53.3 ps, and
  clock-pin slew of 107 ps at TT at 11 pins in the distributor.
- Top electrical: 3 slew pins at SS (66 in `top-signoff-1`).
- Top IR: 6.52% (VDD) and 5.94% (VSS) against the top's 2.5% share, with
  the worst node at a slice's centre, where the check puts the slice's
  whole power; unchanged by the grid change.
- Partition size: 78,827 cells at synthesis against the estimate of 26,000.
- Design review cases 24 (association restart beside the live association)
  and 26 (INIT retried to a second local address) have no fix. `make
  bench-open` runs their directed tests, and both fail.
- Mutants that survive the bench are listed in [runs/bench.rst](runs/bench.rst):
  five at the partition and, since the RTL change of 3d34dad changed the
  top's draw, five at the top, of which 104, 107 and 110 have not been
  read against the specification. That 18 and 30 change no outcome at
  the ports rests on the reasoning there, not on a run.
- RTL freeze has not been declared. The two RTL changes that the runs
  called for are made (3d34dad), but the top's crossbar readies and
  register file paths may call for more, and cases 24 and 26 are open.
- `make signoff` has not been run whole: from a clean checkout it takes
  longer than a working session on this machine (the partition alone
  about 4 h to GDS at its stage times and 2 h of sign-off).

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check on
both levels, the flow of `sat_slice` through global placement, `signoff run
--early` on both levels, the floorplan and scan check, and the coverage
count. Other targets:

    make synth LEVEL=sat_slice     # also floorplan, pdn, global_place, place, cts, global_route, detail_route, eco, eco_route, route_repair, final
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
