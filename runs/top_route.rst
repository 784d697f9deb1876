Top routing and sign-off
========================

Build on the routed partition's views
-------------------------------------

``make gds LEVEL=sat_top THREADS=8 SLICE_THREADS=8 ROUTE_THREADS=12`` at
commit 2449be4 (runs ``top-place-6``, ``top-cts-6``, ``top-groute-9``,
``top-droute-2``, ``top-final-1``), on the views that the routed partition
of ef1b40a gives (``slice-final-2``). The final stage was run again at
aaa5e54, which renames 56 nets that shared their names with the clock
delay buffers that drive them (the first sign-off run stopped in Yosys on
``clk_axi_tree_delay_10_1``). The stage's own lines:

::

    [INFO FLW-0051] Cells 51148: LVT 32767, RVT 17420, SLVT 961 (1.9%).        (place)
    worst slack max -18.2                                                       (place, SS, ideal clocks)
    [INFO FLW-0109] The clk tree delayed by 2 buffers, its registers at 797.8 ps.
    [INFO FLW-0109] The clk_axi tree delayed by 23 buffers, its registers at 801.5 ps.
    [INFO FLW-0070] cts SS: setup WNS -115.1 ps, TNS -6.6 ns, hold WNS 11.7 ps.
    [INFO FLW-0070] cts FF: setup WNS 124.0 ps, TNS 0.0 ns, hold WNS 8.6 ps.
    [INFO FLW-0062] Global route overflow: 0.
    [INFO FLW-0070] global_route SS: setup WNS -144.3 ps, TNS -38.0 ns, hold WNS 10.6 ps.
    [INFO FLW-0070] global_route FF: setup WNS 135.9 ps, TNS 0.0 ns, hold WNS -3.4 ps.
    violations after each pass: 20032, 4040, 3041, 152, 11, 4, 4, 0
    [INFO FLW-0090] No routing violations.                                      (58 min, 12 threads, 31.6 GB peak)
    [INFO FLW-0112] 56 nets renamed apart from instances.
    [INFO FLW-0070] final SS: setup WNS -163.5 ps, TNS -67.1 ns, hold WNS -10.8 ps.
    [INFO FLW-0070] final TT: setup WNS 66.8 ps, TNS 0.0 ns, hold WNS -5.6 ps.
    [INFO FLW-0070] final FF: setup WNS 130.8 ps, TNS 0.0 ns, hold WNS -12.6 ps.

The first final stage, before the nets were renamed, read -124.0 ps at SS
and -8.8 ps of hold at FF; the cause of the 40 ps between the two readings
has not been found. Sign-off and flat timing read -163.5 ps.

The worst path at every stage from the tree on runs from the AXI slave
(``clk_axi``) into the register file (``clk``): ``request_write`` is clocked
at 860.5 ps, ``response_data`` at 735.1 ps, so the launch comes 125 ps
after the capture. The ``clk_axi`` tree was lengthened by 23 buffers until
the mean of its 102 registers met that of ``clk`` (801.5 against 797.8 ps
at the tree); the register file's flops sit early on the ``clk`` tree. The
picture was ``sat_top_route.png``, since drawn again from later layouts.

Own checks on the routed levels
-------------------------------

``make reset-sim``, ``make scan-shift``, ``make measurements`` and ``make
flat-timing`` on the final databases of both levels (slice layout of
ef1b40a, top of 2449be4/aaa5e54):

::

    PASS rtl: 0 unknown control outputs in 1220 core and 608 register samples after reset, 7 s
    PASS synth: 0 unknown control outputs in 1220 core and 608 register samples after reset, 91 s
    PASS u_slice3 chains 12: 4544 straight, 13: 4544 straight, 14: 4544 straight, 15: 4544 straight, 18176 of 18176 scan flops
    PASS top chains 16: 6443 inverted, 17: 100 straight, 6543 of 6543 scan flops
    scan_shift: every chain shifts
    MISS utilization 52.5% over 52%                                      (sat_slice)
    PASS SLVT 4.9% of 41135 cells (LVT 18304, RVT 20817, SLVT 2014), of 32%      (sat_top)
    FIGURE utilization 83.5% (no target at this level)                   (sat_top)
    FIGURE clk at SS: insertion 488.0 to 679.6 ps (mean 604.2) over 6445 registers, skew 191.6 ps between late arrivals
    FIGURE clk at SS: 4 macro clock pins at 280.7 to 449.9 ps, -323.5 to -154.3 ps from the registers' mean
    FIGURE clk_axi at SS: insertion 652.0 to 667.5 ps (mean 655.8) over 102 registers, skew 15.5 ps between late arrivals
    MISS setup WNS -163.5 ps, TNS -234.5 ns at SS                        (flat, 429,879 instances)
    MISS setup -151.6 ps out of u_slice1 (R0), u_slice1/u_rsp_tx/tx_data[0]$_DFFE_PP_/QN to u_response_xbar/rx_data[95]$_DFF_P_/D
    MISS setup -143.8 ps into u_slice2 (MY), u_slice0/u_answer_tx/tx_data[0]$_DFFE_PP_/QN to u_slice2/u_answer_tx/tx_data[4]$_DFFE_PP_/D
    MISS setup -112.0 ps through the slices' test pins, scan_in[15] to u_slice3/g_wb_entry[2].message[95]$_DFF_P_/SI
    MISS hold WNS -12.6 ps, TNS -0.5 ns at FF                            (flat)
    PASS hold 30.1 ps into u_slice1 (R0), u_response_xbar/rx_data[333]$_DFF_P_/QN to u_slice1/rsp_rx_data_q[44]$_DFF_P_/D
    PASS hold 30.4 ps out of u_slice3 (MY), u_slice3/u_answer_tx/tx_data[3]$_DFFE_PP_/QN to u_answer_xbar/rx_data[33]$_DFF_P_/D
    flat_timing: 1 misses at FF

Flat timing at SS found 10 misses, among them every slice boundary; at FF
every boundary holds by 30 ps or more and the one miss is the top's own
-12.6 ps (the register file into the AXI slave's read data). The
flat TNS (-234.5 ns) counts the partitions' own misses four times. Each
scan chain of both levels shifts a pattern through on the routed
netlists. The top's clock insertion spreads over 192 ps at SS, and the
slices' clock pins are reached 154 to 324 ps ahead of the top's
registers, as the balancing against the slices' own trees intends.

First top sign-off run
----------------------

``signoff run signoff/sat_top.toml -j 10 --record`` (``top-signoff-1``) on
the top layout of 2449be4 (final stage of aaa5e54), 52 minutes, alone. An
earlier run beside the ECO lost its routing check and then itself to the
machine's memory.

::

    SIGNOFF FAIL sat_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.16353 ns (at least 0), u_axi_slave/request_write$_SDFF_PN0_/QN to u_reg_file/response_data[23]$_SDFFE_PN0P_/D; 1502 of 17659 endpoints miss, by 66.98 ns in all
    fail hold/func/FF: -0.012556 ns (at least 0), u_reg_file/response_data[15]$_SDFFE_PN0P_/QN to u_axi_slave/axi_rdata[15]$_SDFFE_PN0P_/D; 14 of 17657 endpoints miss, by 0.04433 ns in all
    fail hold/shift/SS: -0.17614 ns (at least 0), rst_n to u_core_reset_sync/u_stage1/D; 5 of 17659 endpoints miss, by 0.2795 ns in all
    fail slew/func/SS: 66 pins over; worst u_distributor/_8095_/Y 0.7958 ns (at most 0.32), u_distributor/_8101_/Y 0.7701 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.084831 ns (at most 0.053334), u_core_reset_sync/u_stage2/CLK at 0.826, mean 0.7412; 753 of 1016 port registers over
    fail slew/func/TT: 235.92 ps (at most 60), u_axi_slave/write_address[1]$_DFFE_PP_/CLK; 109 of 6547 pins over
    fail drop/VDD: 6.5319 % (at most 2.5), 45.7 mV at u_slice2 (473.023, 119.409)
    fail drop/VSS: 5.9489 % (at most 2.5), 41.6 mV at u_slice1 (117.045, 364.797)
    fail sat_slice: /var/cache/godetia-build/signoff_slice3/report.json says FAIL

Passed: lock, size, design, structure (with the reserved inputs and the
constant response bits listed), equiv, bench, coverage, gatesim,
placement, crossings (clk and clk_axi listed as related clocks), rtl,
mutants, lvs (metal traced), grid, parasitics, corners, power, drc (3 of
3), sdc, exceptions, constrained, macros, routing and goals. The run wrote
the top's rows in ``runs/signoff.csv``. The misses stand in
``signoff/pending``.

Clock, grid and slew changes judged at global route
---------------------------------------------------

The top was placed and routed globally on the partition's views from its
clock-tree database of 04cc30a (``ABSTRACT_FROM=cts``, estimated wires and
propagated clocks), with 4 threads. These figures rest on global-route
parasitics and on early partition views, so they are estimates. No
detailed route, sign-off run, IR analysis or skew measurement of
``scripts/measure_clocks.tcl`` has run on these changes.

Power grid (``top-pdn-1``, ``top-pdn-2``). With a 2 um halo all round the
slices, pdngen dropped the M2 to M5 vias of the lowest VDD rail (y 241.1
um) in both strips between stacked slices (PDN-0195 at 85 places), which is
where ``top-signoff-1`` read its 5.8%. The strips along the north and south
die edges got 32 nm M6 slivers with no via to M5 (PDN-0110 at 262 places).
With a 0.5 um halo above and below the slices, the strip between u_slice0
and u_slice1 has an M6 strap of each net with 42 vias to M5 and 10 to M7,
and every rail there has its vias to M5. Two PDN-0110 warnings remain, at
the spine's east edge (x 357.9 um).

Clocks and slew. ``top-groute-10`` is the old clock and route steps with
the new grid, ``top-groute-12`` the committed state:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-groute-10``
     - ``top-groute-12``
   * - setup at SS, worst and TNS
     - -159.7 ps, -89.9 ns
     - -153.2 ps, -46.7 ns
   * - setup clk_axi to clk at SS
     - -159.7 ps (773 of 782 endpoints fail)
     - -153.2 ps (758 fail)
   * - hold clk_axi to clk, clk to clk_axi at FF
     - 20.8 ps, 13.3 ps
     - 20.1 ps, 36.6 ps
   * - worst hold at SS, FF
     - -4.2 ps, -15.4 ps
     - -8.8 ps, -18.2 ps
   * - clk_axi clock-pin slew at TT
     - 250.3 ps, 102 pins over 60 ps
     - 11.6 ps, none over
   * - slew and capacitance pins over the limit at SS
     - 16, 0
     - 2, 0 (both in the clk_axi tree)
   * - overflow
     - 0
     - 0

- clk_axi is now balanced against the 783 clk flops that its paths meet
  (the register file and the core reset synchronizer). At global route
  their mean already equalled the clk_axi mean (1013.0 against 1012.2 ps),
  so the balance gains little. Most of the miss is the 5% derate on two
  trees of about 1 ns that share no path: the worst endpoint's flop is
  captured on its early arrival of 880.8 ps. The rest is the
  ``axi_phase`` path into the counters, through a 135 ps hold buffer. The
  860 ps and 735 ps read in ``top-signoff-1`` were the late launch and
  early capture arrivals. Closing it needs a shorter or shared insertion
  delay; no exception has been written.
- The tree builder gave clk_axi no leaf buffers (CTS-0100, 452.9 um of
  sink wire on average). The slave's registers are grouped, at most 8
  within 16 um, each group with a clock buffer of its own. Moving every
  clk_axi buffer into the channel (``top-groute-11``) gave -115.4 ps on
  clk_axi to clk but clocked the reset synchronizer 280 ps after the
  slave, and moving the synchronizer too (``top-groute-13``) made
  ``rst_axi_n`` miss its 1066 ps bound by about 380 ps, so neither was kept.
- The eight worst slew pins (0.61 to 0.65 ns) were buffers that carried
  the reserved chunk bits from one tie cell to all four slices. Repair
  leaves constant nets alone. Each slice pin now has a tie cell of its own.
- The scan_in[12] to [15] port buffers stood beside their logic, up to
  300 um from the pins. Input port buffers over 30 um from their pin now
  move to it, and an electrical repair with 40% slew and 20% capacitance
  margins runs before the route (963 violations, 908 buffers).
- The worst slice-boundary paths are the crossbars' same-cycle readies
  (u_slice0 ``req_tx_answer_ready`` -96.4 ps, ``req_tx_ready`` -86.3 ps,
  ``rsp_tx_ready`` -79.9 ps). On the worst, the sending slice takes 592 ps
  from its clock pin to its output pin, the top's crossbar and arbiter
  about 505 ps, and the receiving slice's pin is clocked 78 ps before the
  sending one's, about 55 ps of it derate on the slice clock spurs.

Slice pin balance and clk_axi lead, judged at global route
----------------------------------------------------------

Runs ``top-groute-14`` to ``top-groute-17``, as ``top-groute-12`` (the
partition's clock-tree views of 04cc30a, 4 threads, global-route
parasitics: estimates), each on one change to ``flow/sat_top/cts.tcl``.
No detailed route or sign-off run has been made of them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS, worst and TNS
     - worst register file path (clk_axi to clk)
     - worst path from clk to clk_axi
   * - ``top-groute-12``
     - none
     - -153.2 ps, -46.7 ns
     - -153.2 ps
     - 178.6 ps
   * - ``top-groute-14``
     - clk_axi 120 ps ahead of the clk flops it meets
     - -80.0 ps, -15.4 ns
     - above -80 ps
     - not read
   * - ``top-groute-15``
     - and slice pins balanced a buffer at a time
     - -77.2 ps, -23.1 ns
     - -73.9 ps (549 endpoints)
     - 68.3 ps
   * - ``top-groute-16``
     - and a 160 ps lead
     - -82.7 ps, -4.6 ns
     - -40.9 ps (101 endpoints)
     - 25.1 ps
   * - ``top-groute-17``
     - and clock buffers on the clk_axi tree's long wires
     - -79.1 ps, -4.7 ns
     - below the five worst of clk
     - 57.4 ps

- clk_axi to clk. The write paths from the slave's request registers into
  the register file's decode and epoch timer carry a full clk period of
  data at SS (1.04 ns at ``top-groute-12``, most of it buffers on wires
  from the channel into the spine). The paths back, from the register
  file's response and the core reset synchronizer to the slave, had
  178.6 ps to spare. clk_axi is now clocked a fixed lead ahead of the clk
  flops that it meets; the chain behind its port is shorter by that much.
- Slice clock pins. The delay chains ahead of the slices' clock buffers
  were sized at once from 20 ps a buffer, and left the pins 48.5 ps apart
  at the clock stage (u_slice1 537.2 ps, u_slice0 488.7 ps). Grown a
  buffer at a time with a new estimate after each, they end 8.7 ps apart
  (465.6 to 474.3 ps), and 11.5 ps apart at global route (472.1 to
  483.6 ps, late arrivals at SS).
- clk_axi slew. Both pins over the slew limit at SS in ``top-groute-12``
  and ``top-groute-16`` were the inputs of the slave's first two tree
  levels (clkbuf_1_0_0_clk_axi and clkbuf_2_2_0_clk_axi, 364 and 421 ps),
  which the clock stage moves over the slave's registers in the channel
  while their drivers stay in the spine, 280 and 300 um away. Such wires
  now get a clock buffer every 60 um (14 buffers), and no pin is over the
  limit.
- What remains. Worst slacks at ``top-groute-17``; counts of failing
  endpoints from ``top-groute-16``, read by repeating its global route in
  a scratch session and grouping the failing endpoints by unit: the
  crossbars' same-cycle readies between slices (-79.1 ps; 13 endpoints),
  the distributor's port clock gate and credit counters from
  ``desc_valid`` (-73.1 ps; 5, through a 150 ps hold buffer at the input),
  ``verdict_ready`` into the collector (-48.9 ps at ``top-groute-16``; 95),
  the distributor's own paths (-55.4 ps at ``top-groute-16``; 28),
  scan_in[3] into u_slice0 (-53.5 ps at ``top-groute-16``) and the core
  reset synchronizer's output into u_slice0 and u_slice2 (-46.2 ps at
  ``top-groute-16``).

Build on the partition's routed views of 32b03f0
------------------------------------------------

The top was rebuilt from its floorplan on the partition's final views
(``slice-final-4``), with the clock steps above, 4 threads and a
12-thread detailed route (``top-cts-18``, ``top-groute-18``,
``top-droute-3``, ``top-final-2``; commit 024b14d). The first two tries of
the detailed route were ended by the kernel's out-of-memory killer
(26 to 27 GB each) beside the partition's sign-off run; the third ran
once the sign-off's routing check had finished, and routed with no
violations in five passes (50.6 min, 31.4 GB).

::

    [INFO FLW-0070] cts SS: setup WNS -87.6 ps, TNS -10.6 ns, hold WNS 12.4 ps.
    [INFO FLW-0070] global_route SS: setup WNS -118.6 ps, TNS -41.3 ns, hold WNS -40.2 ps.
    [INFO FLW-0070] final SS: setup WNS -147.6 ps, TNS -63.6 ns, hold WNS -50.0 ps.
    [INFO FLW-0070] final TT: setup WNS 52.9 ps, TNS 0.0 ns, hold WNS -45.4 ps.
    [INFO FLW-0070] final FF: setup WNS 98.8 ps, TNS 0.0 ns, hold WNS -43.2 ps.

- On the routed views the slices' own trees are shorter (265.1 to 360.1
  ps at SS, against 316.7 to 493.1 ps in the clock-tree views), so the
  top's registers were balanced at 734.0 ps, and the four slice pins at
  419.4 to 430.0 ps. u_slice2's pin was reached by a spur of six buffers,
  457 um from the port.
- Setup. The worst paths run from u_slice2's write-back output through
  the write-back crossbar's arbiter into its receive flops (-147.6 ps):
  the receiving flop is clocked at 581.0 ps on its early arrival (about
  612 ps without the 5% derate, some 120 ps before the top registers'
  mean of 734.0 ps at the clock stage), while the slice's output leaves
  508.8 ps after its pin. The register file's write paths are no longer among the
  five worst of clk.
- Hold. The worst misses are scan-shift hops between the crossbars'
  flops (-50.0 ps at SS, -43.2 ps at FF), where the capturing flop is
  clocked about 200 ps after the launching one. These appeared at global
  route (-40.2 ps, after 12.4 ps at the clock stage). The top has no
  timing ECO after its route, so nothing repaired them.
- Three pins are over the slew limit at SS, the worst 345 ps
  (``max_length33415/A``), against 66 in ``top-signoff-1``.

Second sign-off run
-------------------

``signoff run -j 12 signoff/sat_top.toml --record`` on ``top-final-2``
(``top-signoff-2``, from the checkout of 6153706; 1 h 2 min, the last
part beside the own checks). It read the partition's run
``slice-signoff-5`` for its levels check.

::

    OPEN  electrical   7 of 13 items passed, 1835 s
            fail slew/func/SS: 3 pins over; worst max_length33415/A 0.3452 ns (at most 0.32), u_reg_file/place24982/A 0.3299 ns (at most 0.32)
    OPEN  slack        19 of 30 items passed, 1838 s
            fail setup/func/SS: -0.14756 ns (at least 0), u_slice2/wb_tx_valid to u_writeback_xbar/rx_data[198]$_DFF_P_/D; 1605 of 17659 endpoints miss, by 63.49 ns in all
            fail output_setup/func/SS: -0.041552 ns (at least 0), u_slice3/scan_out[3] to scan_out[15]; 4 of 81 endpoints miss, by 0.08096 ns in all
            fail hold/func/FF: -0.043241 ns (at least 0), u_response_xbar/rx_data[6]$_DFF_P_/QN to u_fetch_xbar/credit[2][1]$_SDFF_PN0_/SI; 42 of 17657 endpoints miss, by 0.338 ns in all
            fail setup/shift/SS: -2.6969 ns (at least 0), rst_n to u_core_reset_sync/u_stage1/D; 2 of 17659 endpoints miss, by 5.336 ns in all
    OPEN  ir           0 of 2 items passed, 2705 s
            fail drop/VDD: 6.5196 % (at most 2.5), 45.6 mV at u_slice2 (473.023, 119.409)
            fail drop/VSS: 5.9383 % (at most 2.5), 41.6 mV at u_slice1 (117.045, 364.797)
    OPEN  clocks       10 of 16 items passed, 3008 s
            fail port_skew/func/SS/clk: 0.10337 ns (at most 0.053334), u_reg_file/epoch_period[22]$_SDFFE_PN1P_/CLK at 0.7805, mean 0.6772; 799 of 1017 port registers over
            fail port_skew/func/SS/clk_axi: 0.11237 ns (at most 0.10667), u_axi_reset_sync/u_stage2/CLK at 0.5107, mean 0.6231; 1 of 97 port registers over
            fail slew/func/TT: 107.17 ps (at most 60), u_distributor/slice_desc_data[110]$_DFF_P_/CLK; 11 of 6547 pins over
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN sat_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

- Passed: drc, lvs, routing, rtl, equiv, gatesim, crossings, mutants,
  grid, power, sdc, constrained, exceptions, goals and ten more.
- The shift mode's setup miss on ``rst_n`` came from the shift SDC, which
  gave both resets the ports' 3 ns input delay on top of their 1066 ps
  bound. With the resets arriving at their clock's edge, as in the
  functional mode, ``signoff run --only slack,sdc`` on the same layout
  (``top-signoff-3``) no longer fails shift setup, and the top's early run
  on its synthesized netlist passes sdc, constrained and exceptions with
  the new SDC.
- Flat timing across both levels (``make flat-timing``, ``flat-2``, all
  four slices in place with their extracted parasitics): -154.4 ps setup
  at SS, worst out of u_slice2 into the write-back crossbar, and into
  u_slice0 -140.1 ps on the answer crossbar's ready; -43.2 ps hold at FF
  at the top's own flops, and -5.2 ps into u_slice2 on a chunk input.
- ``scripts/measure_clocks.tcl`` on ``top-final-2``: clk reaches its
  6,445 registers at 407.8 to 613.4 ps at SS (205.6 ps of skew between
  late arrivals), and the slices' clock pins at 196.8 to 306.0 ps; clk_axi
  reaches its 102 registers at 396.1 to 492.7 ps. These came from the
  script's own extraction, which read the clock paths about a quarter
  shorter than the final stage's SPEF. With that SPEF (63b410f), clk
  reaches its registers at 597.6 to 830.7 ps at SS (233.1 ps of skew) and
  381.5 to 523.7 ps at FF (142.2 ps), the slices' pins at 366.6 to
  433.2 ps at SS, and clk_axi its registers at 541.6 to 691.7 ps at SS
  (150.1 ps) and 344.3 to 441.2 ps at FF. Sign-off's clocks check put
  ``u_reg_file/epoch_period[22]`` at 780.5 ps at SS, which the SPEF
  reading gives as 829.4 ps with the 5% late derate.

Clock gate branches
-------------------

The routed top of ``top-final-2`` was read again at SS with its own
parasitics (a scratch OpenSTA session, not a project script), its clk
register clock pins grouped by whether a clock gate lies on their clock
path. The 4,816 gated registers were clocked at a mean of 701.3 ps and
the 1,633 ungated ones at 776.5 ps, over a spread of 597.6 to 830.7 ps.
The tree builder hangs the 85 gates on the root's macro tree, with the
slices, and the ungated registers on a register tree of their own, and
puts chains of delay buffers on both (110 in all) to meet the slices'
insertion delay from their views. The worst hold misses from global route
on are scan hops from a gated register to an ungated one.

- ``top-cts-19`` (8c484f1, on the partition's routed views of 32b03f0):
  each gate whose registers are more than 10 ps ahead of the ungated
  registers' mean gets clock buffers ahead of its clock pin. 18 gates took
  27 buffers, and the estimated spread of the clk registers at the end of
  the stage went from 646.6 to 844.3 ps (``top-cts-18``) to 758.5 to
  847.7 ps. At global route (``top-groute-19``) hold went from -40.2 to
  -26.6 ps at SS and from -36.3 to -28.4 ps at FF. Setup stayed at
  -118.6 ps, on the AXI slave's write into the register file, whose path
  carries two delay cells from the clock stage's hold repair. Kept.
- ``top-cts-20``: as 19 with the tree builder's delay buffers taken out
  (98 at that point), so that the delay that the slices need sits in the
  one chain behind the port, which every register shares, and the 5%
  derates no longer count against hold across the branches below it. The
  gates then took 298 buffers to balance, and u_slice1, hung on a tree
  net near the root, came 240 ps late once the port's chain grew to ten
  buffers (-335.8 ps). Hold at global route was 8.3 ps at SS and -30.2 ps
  at FF (``top-groute-20``). Not kept.
- ``top-cts-21``: as 20 with every slice on a spur from the port. The
  slices' pins met at 421.5 to 436.3 ps, set by the 457 um spur to
  u_slice2, and the port's chain then put the top registers at 754.8 ps.
  At global route (``top-groute-21``): -148.6 ps and -17.7 ns of setup,
  -3.5 ps of hold at SS and -34.5 ps at FF, where two of the response
  crossbar's gates were 136 ps apart. Not kept: both the worst setup and
  FF hold are worse than in ``top-groute-19``.

What these show, and what was not tried: the top's insertion delay of
about 750 ps at SS is set by the slices' pins, which the clock reaches no
earlier than about 420 ps over the spur to u_slice2, plus the slices' own
tree of about 310 ps. A faster spur (wider wires on M6 and M7, which the
tree estimate does not model) would shorten the whole tree. No top ECO
after the route has been tried.

On the partition's views of its rebuild (``slice-final-5``), the top was
taken to global route with the clock gate balance (``top-cts-22`` and
``top-groute-22``, 63b410f): 17 gates took 23 buffers, the slices' pins
met at 495.0 to 509.5 ps with the top's registers at 804.1 ps, and at
global route setup read -112.0 ps and -10.7 ns (worst ``verdict_ready``
into the collector) and hold -11.2 ps at SS and -14.0 ps at FF, with no
overflow. Its detailed route has not been run: it needs about 31 GB, and
the partition's sign-off ran beside it.

Timing ECO at the top
---------------------

A trial of the ECO script of 39b54a7 on the routed top of 024b14d (its
``detail_route`` database, on the partition views of 32b03f0; scratch run
``top-eco-trial-1`` at 4 threads, 5 min, 4.5 GB) read -147.6 ps and
-21.7 ns of setup at SS and hold of -50.0 ps at SS, -64.9 ps at TT and
-76.0 ps at FF on its own extraction, as ``top-signoff-2`` did. Setup
repair by resizing and threshold voltage left -111.3 ps at 28 endpoints
(worst ``u_slice2/req_tx_answer_ready``); hold repair inserted 650 buffers
and met its 10 ps margin on its own estimates; the slew repair after it
added 20 buffers. 1,264 cells were new, resized or moved. The trial's
route was not run.

The same trial moved four buffers of the top's clock stage onto M5 straps,
since they share the ``_clock_buffer`` suffix of the partition's SRAM clock
buffers; the ECO now moves only buffers that drive an SRAM's clock pin.
Its own extraction also gave 1,001 STA-1652 warnings ("pin not found"),
on nets that the top's clock stage names as it names the buffers that
drive them (``u_slice2_clock_delay_1_1`` is both): the SPEF's name map then
lists the name twice. The final stage's SPEF of 024b14d lists it once and
its reading gave none; why the two differ has not been read.

From f9a2968 both levels route the same way: an initial detailed route,
the ECO on its extraction, and the ECO's route of every signal net from
new guides, which the final stage fills.

Rebuild on the partition of f9a2968
-----------------------------------

The top was built again at 104de90 on the views of ``slice-final-6``,
through the route scheme of both levels (initial detailed route, ECO, ECO
route):

- Clock stage (``top-cts-23``, 11 min): one last-level branch with 21
  leaf buffers split (``clknet_4_9_0_clk_regs``); 25 of 85 clock gates
  delayed by 43 buffers; the slices' pins at 483.3 to 493.1 ps and the
  top's registers at 794.4 ps on estimates; setup -65.2 ps and -3.4 ns at
  SS (-128.1 ps in ``top-cts-22``), hold 20.5 ps at SS and 6.0 ps at FF;
  3,275 hold cells in the database.
- Global route (``top-groute-23``, 2 min): no overflow; setup -70.8 ps
  and -2.4 ns at SS (-112.0 ps in ``top-groute-22``), hold -56.1 ps at SS
  and -36.2 ps at FF after the electrical repair's 1,167 buffers.
- Initial detailed route (``top-droute-4``, 14 min, 28.5 GB): 20,862
  violations, which the ECO's route replaces.
- ECO (``top-eco-1``, 3 min): -82.6 ps and -4.6 ns at SS and hold -40.8 ps
  at SS, -31.5 ps at TT and -26.7 ps at FF before repair; after it -23.1 ps
  at 4 endpoints (worst ``u_slice0/req_tx_ready``) and hold at its 10 ps
  margin on its own estimates, with 261 cells resized, 187 hold buffers
  and 17 slew buffers. Its extraction gave no STA-1652 warning.
- ECO route: killed twice by the kernel for memory while the partition's
  sign-off ran beside it (``top-eco-route-1`` at 32.5 GB, 26 min in;
  ``top-eco-route-2`` at 26.5 GB, 9.5 min in).
- A third ECO route (``top-eco-route-3``), alone beside a CI dry run,
  read 20,961 violations after its initial pass and 4,080 after the
  first optimization pass (38 min in); it had not finished when these
  records were written, and its result is not recorded.

ECO route, final stage and fourth sign-off run
----------------------------------------------

Run alone on the machine, the ECO route of ``top-eco-1`` converged
(``top-eco-route-4``, 55 min, 32.3 GB). The router's violations after
each pass were 20,961, 4,080, 3,407, 151, 28, 6, 6 and 0. The final stage
(``top-final-2``) read, on its own extraction:

::

    final SS: setup WNS -30.9 ps, TNS -0.1 ns, hold WNS -14.3 ps.
    final TT: setup WNS 96.3 ps, TNS 0.0 ns, hold WNS -13.1 ps.
    final FF: setup WNS 147.2 ps, TNS 0.0 ns, hold WNS -14.3 ps.

``signoff run -j 8 signoff/sat_top.toml --record`` on this layout
(``top-signoff-4``, 50 min, beside the partition's stages) ended
``SIGNOFF OPEN sat_top (not signed off): 24 passed; open: ir, slack,
clocks, electrical, levels``. drc, lvs and routing pass on the top for the
first time since the layout of 024b14d.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-2`` (024b14d)
     - ``top-signoff-4`` (c2374e0)
   * - setup at SS
     - -147.6 ps, 1,605 endpoints
     - -30.9 ps, 15 endpoints, 0.113 ns in all
   * - hold
     - -50.0 ps at SS, -43.2 ps at FF (42 endpoints at FF)
     - -14.3 ps at SS and FF, -13.1 ps at TT (1 endpoint)
   * - port-register skew on clk at SS (at most 53.3 ps)
     - 103.4 ps, 799 of 1,017 registers
     - 63.9 ps, 1 of 1,016 registers
   * - clock-pin slew at TT (at most 60 ps)
     - 107 ps, 11 pins
     - 150.2 ps, 11 pins
   * - slew at SS (at most 0.32 ns)
     - 3 pins
     - 1 pin, 0.332 ns
   * - static drop, VDD and VSS (at most 2.5%)
     - 6.52%, 5.94%
     - 6.53%, 5.95%
   * - power (estimate)
     - 334.5 mW
     - 335.2 mW

- The worst setup paths leave one slice's request or response output and
  end at another slice's ready input or at a crossbar's receive flop in
  the same cycle. The worst, ``u_slice3/req_tx_data[1]`` to
  ``u_slice0/req_tx_ready``, spends 546 ps in the slice's view and 310 ps
  in three gates of the fetch crossbar's arbitration, all SLVT already.
- The one hold endpoint is a scan hop from
  ``u_writeback_xbar/rx_data[263]`` straight to the SI pin of
  ``u_reg_file/counter[7][6]``, clocked 704.5 and 788.6 ps at SS.
- The port skew miss is the core reset synchronizer's second stage,
  clocked at 815.8 ps against the port registers' mean of 751.9 ps. The
  clock-pin slew miss is at 11 flops of the distributor
  (``u_distributor/slice_desc_valid[1]``).
- IR: the worst nodes are again the slices' centres. The check feeds each
  slice's 80.2 mW in at the midpoint of each of its 43 M6 straps, 15.7 um
  from the nearest M7 strap of the top, where about 1 mA flows in from
  each side along 0.288 um of M6. The top's own cells read 2.93% on VDD
  (``clkbuf_leaf_2_clk_regs``) and 2.66% on VSS (``clkbuf_leaf_0_clk_regs``),
  both in the 8 um strip between stacked slices, so the top misses its
  2.5% share on its own cells too (``ir/VDD.voltage.csv`` and
  ``VSS.voltage.csv`` of the run, read with awk).
- levels reads the partition's last sign-off report (``slice-signoff-7``),
  which failed.

Threshold voltage ECO on the top
--------------------------------

The partition's new threshold voltage ECO (``flow/vt_swap.tcl`` and
``flow/vt_apply.tcl``, 1208a25) was tried on ``top-eco-route-4`` in a
scratch copy of the build, followed by the final stage and ``signoff run
--only slack`` (``top-vt-trial-1``). It changed 30 cells' flavours, 27
for setup and 3 for hold (the scan hop's two flops and the launching
flop's leaf clock buffer to RVT). Sign-off then found hold met at every
corner in both modes and setup at -30.9 ps at 7 endpoints, 0.041 ns in
all. The worst endpoint keeps its slack, since every cell on its path is
SLVT. A rebuild of the top on ``slice-final-7`` with the stage in its flow
reached global route (clock stage -97.9 ps and -2.9 ns at SS; global
route with no overflow, -73.8 ps and -13.6 ns, hold -2.6 ps at SS and
-21.8 ps at FF on estimates) and was stopped there, since the partition's
stage changed again (48bad37); its build was lost with the machine. The
remaining setup paths need the crossbars' readies registered, which is
an RTL change.

Rebuild on the partition of slice-final-8
-----------------------------------------

The top was rebuilt to global route on the views of ``slice-final-8``
(1d29fa2 with the records after it, ``make LEVEL=sat_top THREADS=4
SLICE_THREADS=8 global_route``), beside the partition's sign-off run:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold, SS and FF
   * - clock stage (``top-cts-24``, 9 min)
     - -92.7 ps, -8.1 ns
     - 12.4 ps, 8.0 ps
   * - global route (``top-groute-24``, 2 min, overflow 0)
     - -127.6 ps, -15.5 ns
     - -20.8 ps, -17.4 ps

The worst path at global route lies inside the distributor, from
``u_distributor/head_beat[191]`` to ``u_distributor/described[4]``: 17
gates and a hold delay cell (130 ps), launched at 795.9 ps and captured
at 692.5 ps, so 103 ps of the clk tree's spread count against it. On the
partition of ``slice-final-7`` the same stage read -73.8 ps. The ECO after
the initial detailed route repairs such paths on the routed wires
(``top-eco-1`` took -70.8 ps to -23.1 ps). The detailed route, ECO and
sign-off of this rebuild were not run, since the top's detailed route
needs about 32 GB beside the partition's sign-off run.

Rebuild on a new machine: second power grid and clock leaves
------------------------------------------------------------

The machine was replaced and every build was lost. The partition was
rebuilt from synthesis (``slice-final-9``, ``make LEVEL=sat_slice
THREADS=8 ROUTE_THREADS=12 route``, 3 h 9 min of stage time) and repeated
``slice-final-8`` at every stage that reports a figure; ``signoff run
--only slack`` on it read the figures of ``slice-signoff-9`` (+4.19 ps,
+3.06 ps), and the drawing of its final DEF is the same file as
``sat_slice_route.png``.

The top was then rebuilt on its views (``make LEVEL=sat_top THREADS=4
SLICE_THREADS=8 ROUTE_THREADS=12 gds``) with two changes:

- Power grid (5ea5e18): M7 straps 10.8 um apart instead of 21.6, offset
  so that a VDD strap lies within 0.5 um of each slice's middle line, M8
  5.4 um apart instead of 21.6 and M9 10.8 um apart instead of 43.2,
  against the 6.53% static drop of ``top-signoff-4`` at the slices'
  centres. The reasoning and the trial estimates (2.17% on VDD for this
  grid, ``top-ir-trial-1``) stand in ``flow/sat_top/pdn.tcl``. A global
  route from placement on the partition's placement views kept overflow
  at 0 with 14.9% of M7 used (``top-early-trial-1``).
- Clock stage (5ea5e18, d67c3d0): leaves whose registers span more than
  50 um are split, and late leaf buffers far from their drivers move to a
  nearer net of the same gate's tree, against the clock-pin slew and port
  skew misses of ``top-signoff-4``. In the first run (``top-cts-25``) one
  move took ``clkbuf_leaf_189_clk_regs`` from the register tree's fourth
  level onto a delay buffer's net at the root's first level, so that
  registers of ``u_collector`` were clocked about 470 ps early and the
  stage read -378.2 ps. A move now needs the new net to be reached no
  earlier than the leaf's input less its registers' lateness; the run was
  stopped in detailed route and repeated from the clock stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - notes
   * - clock stage (``top-cts-26``, 9 min)
     - -124.5 ps, -4.3 ns
     - 14.8 ps SS, 8.2 ps FF
     - 12 leaves split, 4 late leaves moved; worst path ``u_slice3/scan_out[3]`` to the port ``scan_out[15]`` through a BUFx2 port buffer, 608 ps of slew at the port, which the electrical repair of the global route stage takes
   * - global route (``top-groute-26``, 2 min, overflow 0)
     - -97.0 ps, -7.8 ns
     - -22.6 ps SS, -24.2 ps FF
     - worst path ``desc_valid`` into ``u_distributor/outstanding[6]``, launched at 831.1 ps and captured at 720.5 ps
   * - initial detailed route (``top-droute-5``, 16 min, 29.4 GB)
     - \-
     - \-
     - 20,963 violations (the ECO route replaces it)
   * - ECO (``top-eco-2``, 4 min)
     - -83.0 ps before repair, -47.8 ps after (estimate)
     - -24.1 ps SS, -29.9 ps FF before repair, 10.0 ps after (estimate)
     - 335 cells resized (281 of them flavour swaps), 73 pin swaps, 742 hold buffers, 34 slew buffers; 1,081 cells new, resized or moved
   * - ECO route (``top-eco-route-5``, 1 h 13 min, 33.3 GB)
     - -48.7 ps, -2.5 ns
     - 15.8 ps SS
     - 21,525 violations after the initial pass, then 4,588, 3,313, 193, 7, 2, 2 and 0
   * - threshold voltage ECO (``top-vt-swap-1``, 13 min)
     - -31.2 ps before (parasitics read ahead of the SDC), -27.5 ps after
     - 9.7 ps SS, 9.5 ps TT, 3.7 ps FF after
     - 98 swaps, all for setup; 71 setup endpoints still short of the stage's margin
   * - final stage (``top-final-3``)
     - -27.5 ps, -0.7 ns
     - 9.7 ps SS, 9.5 ps TT, 3.7 ps FF
     - ``runs/sat_top_route.png`` is drawn from this layout

``signoff run -j 10 --record signoff/sat_top.toml`` on ``top-final-3``
(``top-signoff-5``) had reported these by 3,070 s, when this record was
written:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-4`` (c2374e0)
     - ``top-signoff-5`` (d67c3d0)
   * - setup at SS
     - -30.9 ps, 15 endpoints, 0.113 ns in all
     - -24.8 ps, 49 endpoints, 0.521 ns in all
   * - hold
     - -14.3 ps at SS and FF, -13.1 ps at TT (1 endpoint)
     - met at every corner
   * - slew at SS (at most 0.32 ns)
     - 1 pin, 0.332 ns
     - none over (electrical passes)
   * - static drop, VDD and VSS (at most 2.5%)
     - 6.53%, 5.95%
     - 0.57%, 0.37%, without the slices' current (see below)
   * - drc, lvs and routing
     - pass
     - pass

- The five worst setup endpoints, all that the report lists, run from the
  input ``verdict_ready`` into ``u_collector`` (``present[45]``, ``[46]``,
  ``[39]``, ``in_flight[4]``, ``[6]``). The port's budget of 587 ps counts
  from the reference register ``u_reg_file/counter[14][31]``, clocked at
  784.3 ps; ``u_collector/present[45]`` is clocked at 699.3 ps by
  ``clkbuf_leaf_34_clk_regs``.
- The run ended ``SIGNOFF FAIL sat_top (not signed off): 24 passed;
  failed: ir, electrical; open: slack, clocks, levels`` at 4,510 s. ir and
  electrical failed only on their pending rows, under which nothing
  failed. levels read ``sat_slice: no run of its own has judged this
  GDS``: the partition's whole sign-off run was lost with the old machine
  and only its slack was run on the rebuild (``slice-slack-10``). The top
  then counts none of the slices' power: the run's power was 14.4 mW
  (335.2 mW in ``top-signoff-4``, of which 320.8 mW the slices'), and its
  static drop of 0.57% and 0.37% leaves the slices' current out, so it
  says nothing of the new grid. The trial estimate with the slices' current
  is 2.17% (``top-ir-trial-1``).
- ``measure_layout`` and ``measure_clocks`` on ``top-final-3``: utilization
  83.7%, SLVT 3.2% of 43,001 cells, two channels (widest 8.07 um), every
  slice's 1,774 pins on its spine-facing edge; clk at SS 711.1 to 836.3 ps
  over 6,445 registers (skew 125.2 ps, against 233.1 ps in
  ``top-final-2``), clk_axi 512.8 to 692.5 ps over 102 registers.
- clocks (reported at 4,032 s) stays open: port-register skew on clk
  69.0 ps at SS at ``u_distributor/desc_credits[0][3]`` (669.9 ps against
  a mean of 738.9 ps), on clk_axi 143.7 ps at SS and 112.9 ps at TT at
  ``u_axi_reset_sync/u_stage2`` (483.3 ps against 627.1 ps), clock-pin slew
  178.5 ps at TT at ``u_core_reset_sync/u_stage1/CLK``. The reset
  synchronizer's port skew and the distributor's 11 slew pins of
  ``top-signoff-4`` are gone.
- ``make flat-timing`` on both final netlists with their SPEF (flat-3): at
  SS -64.0 ps, TNS -39.8 ns; worst ``u_distributor/slice_chunk_data[165]``
  into ``u_slice3`` (-64.0 ps), then the slices' response outputs into
  other slices (-62.7 ps, ``u_slice3/u_rsp_tx/tx_data[1]`` to
  ``u_slice1/u_rsp_tx/tx_data[19]``). The FF run and the scan shift
  simulation had not ended when this was recorded.
