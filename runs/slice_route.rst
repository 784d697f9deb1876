Partition routing
=================

Global route of ``slice-cts-3`` (commit 886c843, run ``slice-groute-3``)
has no overflow, and setup loses another 25 ps against the clock stage:

::

    [INFO FLW-0062] Global route overflow: 0.
    [INFO FLW-0070] global_route SS: setup WNS -203.7 ps, TNS -114.0 ns, hold WNS -24.8 ps.
    [INFO FLW-0070] global_route FF: setup WNS 90.2 ps, TNS 0.0 ns, hold WNS -42.7 ps.

Detailed route (``slice-droute-2``, 6 threads) ended its first pass with
40,735 violations after 66 minutes, at 33 GB. Most are on M2, at the cells'
pins:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0   2568      0    526      0    230      0     13      0      2
    Metal Spacing      243    985      0   2439      0    567      0    174      0     52
    Short                0   3539    131   1159     28    480     28    117     16     66
    eolKeepOut           0  14322      0   1751      0   1013      0     57      0      6

The second pass ended with 7,145 violations, and the third had started
when the session ended the run, so the partition has no routed database,
GDS or sign-off run yet. The count fell from 40,735 to 7,145 in one pass,
so the route may converge given the time. An
earlier run on fd17018 (``slice-droute-1``, 8 threads) was stopped in its
first pass with 25,260 violations at 90%, to free memory for this one. Two
partition routes cannot run side by side on this machine (48 GB).

The M2 load points at two causes that the next run should test at global
route first: the global router's M2 adjustment, which leaves M2 as full as
the placer makes it, and the hold repair's 12,786 buffers and delay cells,
which add pins in the densest rows. Whether the kit's ``HB*xp67`` delay
cells, freed for the hold repair in this run, are harder to reach than
buffers has not been checked.

Route with M2 held back
-----------------------

The next route (commit 518c2ea) starts from the same clock-tree database
(``slice-cts-3``). Its global route holds back 55% of M2 and 40% of M3 in
place of the kit's quarter (``slice-groute-4``). M2's demand fell from
344,974 to 228,925 with no overflow, and setup stayed at -201.8 ps. The
detailed route (``slice-droute-3``) ran on 11 threads and ended with no
violations after five passes, in 2 h 52 min at a peak of 40.4 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations, ``slice-droute-2`` (M2 at 0.25, 6 threads)
     - violations, ``slice-droute-3`` (M2 at 0.55, 11 threads)
     - minutes, ``slice-droute-3``
   * - 0
     - 40,735
     - 30,882
     - 41
   * - 1
     - 7,145
     - 5,043
     - 55
   * - 2
     - stopped
     - 3,879
     - 39
   * - 3
     - \-
     - 145
     - 27
   * - 4 and 5
     - \-
     - 9, then 0
     - 10

The first pass still leaves most of its violations on M2 (10,968 of them
end-of-line keep-out), so the router's pin access in the dense rows remains
the slowest part. ``check_antennas`` reports nothing, since the kit's LEF
carries no antenna rules.

Final stage
-----------

The final stage adds fillers of all three flavours, extracts parasitics and
writes the DEF, netlist, SPEF and SDC (``slice-final-1``). The first try
stopped with ``DPL-0050`` (no filler for the RVT gaps), since fillers of the
tap flavour alone were given. The GDS merge then stopped on a temporary
file name that KLayout could not read. Both are fixed in 2bb5020.

::

    [INFO FLW-0070] final SS: setup WNS -186.7 ps, TNS -62.2 ns, hold WNS -11.8 ps.
    [INFO FLW-0070] final TT: setup WNS 1.4 ps, TNS 0.0 ns, hold WNS -24.9 ps.
    [INFO FLW-0070] final FF: setup WNS 93.2 ps, TNS 0.0 ns, hold WNS -34.7 ps.

Setup improved by 15 ps against global route. The worst endpoints are still
clock-gate enables (``u_slots/u_job_gate`` -186.7 ps, ``u_rsp_tx/u_tx_gate``
-179.0 ps, the home's holder gates about -145 ps). The project's own scripts
measured the routed partition as follows:

::

    PASS utilization 51.8% of 52%
    PASS SLVT 1.0% of 94868 cells (LVT 32635, RVT 61280, SLVT 953), of 32%
    FIGURE clk at SS: insertion 219.2 to 299.6 ps (mean 246.0) over 18180 registers, skew 80.4 ps between late arrivals
    FIGURE clk at FF: insertion 125.5 to 173.0 ps (mean 141.7) over 18180 registers, skew 47.6 ps between late arrivals

Reading the final SPEF back gave 95 warnings (``STA-1648``, ``STA-1650``)
for the scan output buffers, whose names have escaped brackets. Those nets
stay unannotated in the stage's own report. The sign-off command extracts
its own parasitics, so its timing does not depend on them.
``runs/sat_slice_route.png`` shows the routed cells by unit.

Second route
------------

``make LEVEL=sat_slice THREADS=8 ROUTE_THREADS=12 route`` on ef1b40a
(runs ``slice-groute-10``, ``slice-droute-4``, ``slice-final-2``) routes
the partition built with the changes of ``slice-cts-5``. Its global route
left 33 overflows in one gcell column inside the clock, reset, test and
verdict pins (x 217 um, y 159 to 172 um) after four trials of layer
adjustments (runs ``slice-groute-5`` to ``slice-groute-9``), and the flow
now lets the detailed router clear up to 40 there. It did, in 1 h 32 min
on 12 threads at a peak of 41.5 GB:

::

    Completing 100% with 27020 violations.     (first pass)
    Completing 100% with 7409 violations.      (second pass)
    Completing 100% with 6406 violations.      (third pass)
    Completing 100% with 0 violations.         (after nine more)
    [INFO FLW-0090] No routing violations.
    [INFO FLW-0070] final SS: setup WNS -99.8 ps, TNS -30.6 ns, hold WNS 9.8 ps.
    [INFO FLW-0070] final TT: setup WNS 8.8 ps, TNS 0.0 ns, hold WNS -1.7 ps.
    [INFO FLW-0070] final FF: setup WNS 39.4 ps, TNS 0.0 ns, hold WNS -11.6 ps.

Setup at SS went from -186.7 ps (``slice-final-1``) to -99.8 ps, and TNS
from -62.2 ns to -30.6 ns. The clock-gate enables are no longer the worst
endpoints. The worst are now receive-port flops (``rsp_rx_data[281]``
-99.8 ps, ``chunk_data[356]`` -94.6 ps), whose inputs pass through two
HB4 delay cells that the hold repair added with its 40 ps input margin.
The first of them drives 20.5 fF at a slew of 492 ps at global route, so
the cells were legalised far apart in the crowded strip inside the pins.
The SPEF read back with no STA-1648 or STA-1650 warnings, since the scan
buffers' names have no brackets now.

The project's own scripts on the routed partition:

::

    MISS utilization 52.5% over 52%
    PASS 6 channels, widest 8.34 um between u_home/u_bank0_high/u_macro and u_home/u_bank0_low/u_macro, of 10 um
    PASS pins on their sides (right 1774)
    PASS SLVT 1.8% of 97177 cells (LVT 32943, RVT 62440, SLVT 1794), of 32%
    FIGURE clk at SS: insertion 206.1 to 296.0 ps (mean 244.1) over 18180 registers, skew 90.0 ps between late arrivals
    FIGURE clk at FF: insertion 118.3 to 172.3 ps (mean 142.5) over 18180 registers, skew 54.1 ps between late arrivals

The picture (``sat_slice_route.png``) shows why the pin strip is crowded:
the placer packs the logic at its target density of 0.6 against the pins
in the north-east, while the logic fills 38% of the rows, and leaves the
south-east quarter of the core nearly empty. A placement that uses that
room is the next step for both the congestion and the port paths. A trial
of routability-driven global placement was started on the same commit and
stopped during its clock stage to keep memory for the detailed route, so
it gave no result.

Second sign-off run
-------------------

``signoff run signoff/sat_slice.toml -j 8`` on the layout of ef1b40a
(``slice-signoff-2``), 60 minutes:

::

    SIGNOFF FAIL sat_slice (not signed off): 22 passed; failed: ir, parasitics, record; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    fail setup/func/SS: -0.10705 ns (at least 0), rsp_rx_data[281] to rsp_rx_data_q[281]$_DFF_P_/D; 1652 of 37521 endpoints miss, by 33.87 ns in all
    fail output_setup/func/SS: -0.033299 ns (at least 0), u_rsp_tx/tx_data[75]$_DFFE_PP_/QN to rsp_tx_data[75]; 23 of 636 endpoints miss, by 0.2133 ns in all
    fail hold/func/FF: -0.011586 ns (at least 0), u_index/decide_assoc[9]$_DFF_P_/QN to u_index/u_way3/u_macro/wd_in[53]; 24 of 37521 endpoints miss, by 0.1194 ns in all
    fail slew/func/SS: 20 pins over; worst hold20048/A 0.4895 ns (at most 0.32), hold32978/Y 0.4761 ns (at most 0.32)
    fail registers: 6976 of 17907 registers' next states differ from the RTL
    fail drop/VDD: 0.52757 % (at most 0.5), 3.69 mV at u_home/u_bank0_high/u_macro_clock_buffer (19.602, 233.55)
    fail drop/VSS: 0.56014 % (at most 0.5), 3.92 mV at u_index/u_way3/u_macro_clock_buffer (93.906, 1.62)

Passed: lock, size, design, structure, bench, coverage, equiv, crossings,
grid, placement, lvs (metal traced), macros, gatesim, power (80.1 mW, an
estimate through the SRAM's typical view), corners, drc (3 of 3, on 111 of
552 windows), mutants, routing, exceptions, clocks, constrained and sdc.
The parasitics check failed only because its pending row had nothing left
to cover: the eight scan-buffer nets are annotated now, and the row is
gone. The record check failed for want of a row in runs/signoff.csv.
Against the first run (layout of 2bb5020), setup went from -189.6 ps with
1,845 endpoints to -107.1 ps with 1,652, FF hold from -29.3 ps with 114
endpoints to -11.6 ps with 24, slew pins from 36 to 20, the port-buffer
item passes, and the rtl check matches 17,907 registers by name where it
matched 2,606. Its remaining differences have not been read.

Timing ECO on the routed partition
----------------------------------

``make eco LEVEL=sat_slice THREADS=8 ROUTE_THREADS=12`` on the routed
database of ef1b40a (run ``slice-eco-1``, commit 2449be4's
``flow/eco.tcl`` before the route change that followed it), alone on the
machine. Read on the extracted wires of the routed partition, 1,683
endpoints missed setup at SS. Only 25 of them pass hold delay cells: the
receive-port paths, each through two or three HB4 cells worth 0.5 to
0.57 ns at SS, with 140 to 180 ps of hold slack left at FF. The rest are
register paths (1,167, worst ``u_slots/head_select`` to
``u_walker/walk_job_old`` at -73.0 ps, and ``u_slots/slot_state`` to
``u_wb_tx/tx_data`` at -68.2 ps) and the arbiters' ready inputs into the
transmit registers (``rsp_tx_ready`` 286 endpoints, ``wb_tx_ready`` 176,
both near -40 ps). The stage's own lines:

::

    [INFO FLW-0070] eco_routed SS: setup WNS -99.8 ps, TNS -30.6 ns, hold WNS 9.8 ps.
    [INFO FLW-0070] eco_routed FF: setup WNS 39.4 ps, TNS 0.0 ns, hold WNS -11.6 ps.
    [INFO FLW-0099] ECO: 1683 failing setup paths; 24 delay cells become buffers.
    [INFO FLW-0110] ECO: 4 SRAM clock buffers move off the core's outer rows.
    [INFO RSZ-0051] Resized 693 instances: 82 up, 0 up match, 0 down, 611 VT
        final |       0 |     693 |        0 |      6 |     3 |    +0.0% |  -18.563 |     -425.3 |      -64.2 |     28 | rsp_tx_data[75]
    [INFO RSZ-0032] Inserted 98 hold buffers.
    [INFO FLW-0095] ECO: 776 cells new, resized or moved; 1786 nets to route again.

Estimated on the changed nets, setup went from -99.8 ps to -18.6 ps with
28 endpoints left, worst the transmit output ``rsp_tx_data[75]``. A first
try that removed the delay cells stopped in the incremental global route
(GRT-0703), so the stage swaps them for BUFx4 cells in place. The
incremental detailed route did not converge:

::

    Completing 20% with 0 violations.
    elapsed time = 00:03:45, memory = 34591.99 (MB).
    Completing 30% with 1485673 violations.
    elapsed time = 00:06:07, memory = 45125.29 (MB).

The full route of the same partition from guides alone stood at 8,571
violations and 26 GB at 30% of its first pass. With the untouched nets'
wires kept in the database, the router re-routes every net over them. The
run was stopped before the machine ran out of memory. The stage now
destroys every signal wire after the incremental global route and routes
all nets from their guides, as the first route did (about 1.5 hours and
41.5 GB, so nothing else can run beside it). That version has not been
run, so the final stage still reads the detailed route.

The stage as changed at bb118bc (every signal net routed again from its
guides, hold repaired at TT too, 60 setup iterations) was run once in make
(``slice-eco-2``). Its repairs gave -18.6 ps (estimate) with 25 endpoints
left, 653 cells resized and 98 hold buffers. The route's first pass then
went as the first full route did by violations, but not by memory:

::

    [INFO FLW-0095] ECO: 735 cells new, resized or moved; 1679 nets with new guides.
    Completing 10% with 35426 violations.
    elapsed time = 00:00:20, memory = 40064.34 (MB).
    Completing 40% with 27193 violations.
    elapsed time = 00:08:42, memory = 43275.55 (MB).

The memory figures above are from the router's second pass (the first
optimization iteration), not from its start, as ``slice-eco-3`` later
showed: a route of its own goes the same way. The run was stopped at 40%
of that pass so that the top's sign-off could run.

Third partition sign-off run
----------------------------

``signoff run signoff/sat_slice.toml -j 6 --record`` on the same layout
(``slice-signoff-3``, final stage rerun at aaa5e54 with no net renamed),
67 minutes, beside the top's run:

::

    SIGNOFF FAIL sat_slice (not signed off): 23 passed; failed: record; open: rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    fail pending/*: nothing fails under the pending row sat_slice:record: remove the row

The figures are those of ``slice-signoff-2``, and the run wrote the
partition's rows in ``runs/signoff.csv``, so the record row in
``signoff/pending`` is gone. The rtl check lists 36 RTL registers with no
partner (the chunk buffer's ``write_slot`` and ``read_slot`` rings among
them) and 232 netlist registers with none (among them ``chunk_data_q``
bits of the reserved chunk-record field, which the hierarchical netlist
keeps and the flattened RTL drops as unread).

ECO in two sessions
-------------------

At af83758 the ECO is two stages: ``eco`` makes the repairs and saves the
database with its guides, and ``eco_route`` routes every signal net again
from them in an openroad session of its own. The final stage now fills the
ECO's route. Both were run in make with 12 router threads (``slice-eco-3``
and ``slice-eco-route-1``):

::

    [INFO FLW-0070] eco_routed SS: setup WNS -99.8 ps, TNS -30.6 ns, hold WNS 9.8 ps.
    [INFO FLW-0099] ECO: 1683 failing setup paths; 24 delay cells become buffers.
    [INFO FLW-0110] ECO: 4 SRAM clock buffers move off the core's outer rows.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    [INFO FLW-0095] ECO: 735 cells new, resized or moved; 1679 nets with new guides.
    sat_slice eco: 436.71 s, 5808620 kB
    [INFO DRT-0199]   Number of violations = 35426.
    [INFO DRT-0199]   Number of violations = 7817.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0097] No routing violations after the ECO.
    [INFO FLW-0070] eco_route SS: setup WNS -255.3 ps, TNS -1.0 ns, hold WNS 10.6 ps.
    sat_slice eco_route: 6386.31 s, 43958628 kB

The repairs took 7 minutes and 5.8 GB. The route took 1 hour 46 minutes
and peaked at 44.0 GB, as the first route did (42.5 GB), so the router's
own memory, not the repair session's, fills the machine.

The repairs cleared almost every failing endpoint, but the three worst
came out worse. On each of three receive ports (``rsp_rx_data[66]``,
``chunk_data[374]``, ``rsp_rx_data[1]``) the hold repair put an HB4 on
each side of the buffer that had replaced the slowest delay cell. The
first of them stands apart from its port in the crowded strip and drives
a long wire:

::

         1   22.1  529.1  288.6 1193.1 ^ hold32166/Y (HB4xp67_ASAP7_75t_R)
         1   26.7  105.9  164.2 1357.3 ^ hold19635/Y (BUFx4_ASAP7_75t_L)
         1    3.6  100.9  253.6 1610.9 ^ hold32167/Y (HB4xp67_ASAP7_75t_R)

The swap was taken only where the endpoint kept over 100 ps of hold
slack at FF, but the repair also works at TT now, and it mends hold with
HB4 cells wherever they land. The next ECO round should keep the swapped
ports out of the hold repair, or repair them with buffers placed beside
the port.

Final stage (``slice-final-3``):

::

    [INFO FLW-0070] final SS: setup WNS -250.1 ps, TNS -0.9 ns, hold WNS 1.3 ps.
    [INFO FLW-0070] final TT: setup WNS -21.5 ps, TNS -0.0 ns, hold WNS -4.8 ps.
    [INFO FLW-0070] final FF: setup WNS 49.4 ps, TNS 0.0 ns, hold WNS -8.6 ps.

Fourth partition sign-off run
-----------------------------

``signoff run signoff/sat_slice.toml -j 12 --record`` on the layout of
af83758 (``slice-signoff-4``), started at 16:18 UTC. By 17:40 it had
passed lock, size, structure, design, bench, equiv, coverage, crossings,
mutants, lvs, gatesim, drc, placement, parasitics, corners and power, and
failed rtl (the same figures as the third run), electrical and slack.
Macros, grid, routing, ir, clocks, sdc, constrained, exceptions, levels,
goals, faults and record had not reported, since the timing audits of
each mode ran single-threaded for over 30 minutes each. The run was
unfinished when this record was written, so it wrote no rows to
``runs/signoff.csv`` and its IR figure is not known:

::

    OPEN  slack        31 of 36 items passed, 1847 s
        fail setup/func/SS: -0.25768 ns (at least 0), rsp_rx_data[66] to rsp_rx_data_q[66]$_DFF_P_/D; 152 of 37521 endpoints miss, by 1.224 ns in all
        fail output_setup/func/SS: -0.009562 ns (at least 0), u_rsp_tx/tx_data[75]$_DFFE_PP_/QN to rsp_tx_data[75]; 2 of 636 endpoints miss, by 0.0113 ns in all
        fail setup/func/TT: -0.026212 ns (at least 0), rsp_rx_data[66] to rsp_rx_data_q[66]$_DFF_P_/D; 1 of 37521 endpoints miss, by 0.02621 ns in all
        fail hold/func/FF: -0.004388 ns (at least 0), rsp_rx_data[281] to rsp_rx_data_q[281]$_DFF_P_/D; 1 of 37521 endpoints miss, by 0.004388 ns in all
    OPEN  electrical   1 of 13 items passed, 1845 s
        fail slew/func/SS: 10 pins over; worst hold19682/A 0.6417 ns (at most 0.32), hold32296/Y 0.6119 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst hold32296/Y 25.39 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3 (ef1b40a)
     - slice-signoff-4 (af83758)
   * - setup at SS
     - -107.1 ps, 1,652 endpoints, 33.9 ns in all
     - -257.7 ps, 152 endpoints, 1.22 ns in all
   * - setup at TT
     - met
     - -26.2 ps, 1 endpoint
   * - hold at TT, FF
     - -1.7 ps (1), -11.6 ps (24)
     - met, -4.4 ps (1)
   * - slew pins over 0.32 ns at SS
     - 20
     - 10, and one pin over 23.04 fF

Rebuild with the RTL's encodings and a second ECO
-------------------------------------------------

The partition was built again from synthesis at 04cc30a. Synthesis now
keeps the RTL's state encodings (``-nofsm``), and the chunk buffer's slot
rings are packed arrays, so that the registers that the rtl check could not
pair keep the RTL's names (``engine_phase[0]``, ``scrub_state[0]`` to
``[2]``, ``write_slot[0]`` to ``[15]``). The trial synthesis without
memory inference (``--no-implicit-memories``) was dropped, since it renamed
every other array's registers (``answer_entry[0][10]`` became
``answer_entry[10]``).

The partition's own detailed route now runs its initial pass only
(``slice-droute-6``, 26 minutes, 30,466 violations). The ECO extracts
that route and the eco_route stage routes every signal net again, so the
route is needed only for its wires' parasitics. A first try with
``-droute_end_iter 1`` also ran the first optimization pass and was
stopped (``slice-droute-5``).

The ECO (``slice-eco-4``) now swaps every delay cell of a failing setup
path, from the slowest, for the fastest of BUFx4, HB1, HB2 and HB3 that
keeps every path through the cell 15 ps clear of hold at SS, TT and FF:

::

    [INFO FLW-0070] eco_routed SS: setup WNS -88.6 ps, TNS -5.7 ns, hold WNS 9.2 ps.
    [INFO FLW-0070] eco_routed TT: setup WNS -16.1 ps, TNS -0.0 ns, hold WNS 2.1 ps.
    [INFO FLW-0070] eco_routed FF: setup WNS 15.7 ps, TNS 0.0 ns, hold WNS -7.2 ps.
    [INFO FLW-0099] ECO: 471 failing setup paths pass 96 delay cells with hold to spare; 96 become faster cells (BUFx4_ASAP7_75t_L 65 HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 17 HB3xp67_ASAP7_75t_R 2).
    [INFO RSZ-0046] Found 2487 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2543 hold buffers.
    [INFO FLW-0095] ECO: 2912 cells new, resized or moved; 5714 nets with new guides.

The hold repair's margin went from 5 ps to 15 ps, since the fourth
sign-off run read -4.4 ps at FF on a port that the ECO had left 5 ps
clear. With 15 ps the repair found 2,487 endpoints under the margin,
against 98 buffers with 5 ps in ``slice-eco-3``, and its 2,543 buffers
add 0.7% to the cell area. The repair's last line names a scan input
(``u_home/g_waiter[21].seq[1]$_DFF_P_/SI``); which kinds of endpoint the
others are has not been counted. A margin between the two has not been
tried.

The ECO's route (``slice-eco-route-2``, 12 threads) did not converge, and
it was stopped in its tenth optimization pass, 2 h 55 min after it began:

.. list-table::
   :header-rows: 1

   * - pass
     - violations, ``slice-eco-route-1`` (98 hold buffers)
     - violations, ``slice-eco-route-2`` (2,543 hold buffers)
     - minutes, ``slice-eco-route-2``
   * - initial
     - 35,426
     - 36,606
     - 24 (after 12 minutes of pin access)
   * - 1 to 3
     - \-
     - 13,593, 11,721, 5,832
     - 36, 30, 23
   * - 4 to 9
     - \-
     - 5,313, 5,157, 4,915, 4,866, 4,577, 4,293
     - 9, 9, 8, 7, 11, 13
   * - end
     - 0 after 10 passes
     - stopped
     - \-

From the fourth pass on, each pass kept only two to four of its twelve
threads busy (CPU time against elapsed time),
so the violations left sit in a few regions. The router writes its
violation report only at the end, so where they are has not been read.
The one change against ``slice-eco-route-1`` that adds cells is the hold
repair's 2,543 buffers, and that is the likely cause, but no run has
tested it. There is no final database, GDS, view or sign-off run of this
layout. The ECO's database (``eco.odb``) and its input route are saved, so
the next round starts from the ECO stage with a smaller hold margin.

The ECO stage was run again with a hold margin of 10 ps (``slice-eco-5``,
8 minutes). The swaps and the setup repair came out as before, and the hold
repair found 463 endpoints under the margin and added 463 buffers:

::

    [INFO RSZ-0046] Found 463 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 463 hold buffers.
    [INFO FLW-0095] ECO: 832 cells new, resized or moved; 1664 nets with new guides.

Its route, ``slice-eco-route-3`` (12 threads, every signal net from the
ECO's guides), converged in seven optimization passes, 1 h 35 min of
routing and 1 h 41 min for the stage, at 42.6 GB peak:

::

    [INFO DRT-0199]   Number of violations = 36050.
    [INFO DRT-0199]   Number of violations = 8036.
    [INFO DRT-0199]   Number of violations = 6974.
    [INFO DRT-0199]   Number of violations = 618.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0097] No routing violations after the ECO.
    [INFO FLW-0070] eco_route SS: setup WNS -38.5 ps, TNS -3.9 ns, hold WNS 4.6 ps.

The initial pass left as many violations as with 2,543 buffers (36,050
against 36,606), but the first optimization pass left 8,036 against
13,593, and the third 618 against 5,832. The hold buffers are thus the
likely cause of ``slice-eco-route-2``'s stall, as read above; the
regions where it stalled were not read.

Thirteen pins are over the slew limit at SS on the extracted wires, and
one output over its capacitance limit. The worst two are hold buffers
that the ECO added, with the repair of slew running before the hold
repair and not after it:

::

    hold19686/A                           320.00  632.79 -312.79 (VIOLATED)
    hold33566/Y                           320.00  612.34 -292.34 (VIOLATED)
    _5854_/A                              320.00  344.40  -24.40 (VIOLATED)
    _5786_/A                              320.00  332.95  -12.95 (VIOLATED)
    u_slots/_39462_/A                     320.00  322.17   -2.17 (VIOLATED)
    (eight more u_slots pins, 0.9 to 1.9 ps over)
    hold33566/Y                            23.04   25.84   -2.80 (VIOLATED)

The final stage on this route (``slice-final-4``, 32b03f0) reads:

::

    [INFO FLW-0070] final SS: setup WNS -37.8 ps, TNS -4.1 ns, hold WNS 4.6 ps.
    [INFO FLW-0070] final TT: setup WNS 11.4 ps, TNS 0.0 ns, hold WNS -0.6 ps.
    [INFO FLW-0070] final FF: setup WNS 37.9 ps, TNS 0.0 ns, hold WNS -4.2 ps.

- Setup at SS. The worst paths are the response port's output flops to
  their pins (``rsp_tx_data[17]`` -37.8 ps: the flop and its buffer stand
  away from the pin, and the last wire takes 94 ps at 35.3 fF) and the
  arbiter's ``rsp_tx_ready`` into the same flops' enables (-29.6 ps). On
  the latter the port's buffer stands away from the pin as well, and the
  pin's wire takes 130 ps at 261 ps of slew. The top moves such input port
  buffers to their pins at its global route; the partition does not yet.
- Hold. One endpoint misses, ``rsp_rx_data_q[242]`` into
  ``u_slots/g_record[0].record[82]`` (-4.2 ps at FF, -0.6 ps at TT), after
  the ECO's hold repair at a 10 ps margin on its own estimates.
- ``scripts/measure_layout.tcl`` on ``final.odb``: utilization 52.8%
  against the target of 52%, 98,824 cells, SLVT 2.2%, six channels of at
  most 8.34 um, all 1,774 signal pins on the east side.

Fifth sign-off run
------------------

``signoff run -j 10 signoff/sat_slice.toml --record`` on this layout
(``slice-signoff-5``, the layout of 32b03f0 from the checkout of 024b14d; 1 h 53 min,
beside the top's runs). It passes 23 checks, drc, lvs, routing, clocks,
gatesim and equiv among them, and leaves four open, each on the pending
list:

::

    OPEN  rtl          5 of 6 items passed, 484 s
            fail registers: 2 of 17931 registers' next states differ from the RTL: u_wb_tx.held_data[3], u_wb_tx.tx_data[3]
            note: 1 registers of the RTL have no partner: seq_update_data[3]
    OPEN  ir           0 of 2 items passed, 2514 s
            fail drop/VDD: 0.51314 % (at most 0.5), 3.59 mV at u_home/u_bank0_high/u_macro_clock_buffer (19.602, 232.47)
            fail drop/VSS: 0.57229 % (at most 0.5), 4.01 mV at u_home/u_bank1_low/u_macro_clock_buffer (93.906, 232.2)
    OPEN  electrical   3 of 13 items passed, 2677 s
            fail slew/func/SS: 13 pins over; worst hold19686/A 0.6328 ns (at most 0.32), hold33566/Y 0.6123 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold33566/Y 25.84 fF (at most 23.04)
    OPEN  slack        30 of 36 items passed, 2679 s
            fail setup/func/SS: -0.034076 ns (at least 0), rsp_tx_ready to u_rsp_tx/tx_data[104]$_DFFE_PP_/D; 296 of 37509 endpoints miss, by 5.283 ns in all
            fail output_setup/func/SS: -0.033277 ns (at least 0), u_rsp_tx/tx_data[17]$_DFFE_PP_/QN to rsp_tx_data[17]; 5 of 636 endpoints miss, by 0.08515 ns in all
            fail hold/func/FF: -0.004178 ns (at least 0), rsp_rx_data_q[242]$_DFF_P_/QN to u_slots/g_record[0].record[82]$_DFF_P_/SI; 1 of 37509 endpoints miss, by 0.004178 ns in all
    SIGNOFF OPEN sat_slice (not signed off): 23 passed; open: rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- rtl. Of the fourth run's 6,976 differing registers, two remain. The
  address sequencer's ``seq_update_data`` has no reset, and its bit 3 is
  loaded only with a constant 1; synthesis replaced that register by the
  constant, so it has no partner, and the write-back port's two registers
  that take it differ. The fix is in the RTL.
- slack. Setup at SS missed by 34.1 ps at 296 endpoints (the fourth run:
  257.7 ps at 152, before its ECO 107.1 ps at 1,652). The causes are read
  under the final stage above. The one hold miss is the final stage's.
- electrical. As the final stage read: two of the ECO's hold buffers, and
  eleven pins within 25 ps of the limit.
- ir. The SRAM clock buffers on the north edge still carry the worst drop,
  four rows in from the edge, where the ECO moved them.
- The run recorded 17 figures in ``runs/signoff.csv``, among them 80.1 mW
  of power (an estimate, since the SRAM has a typical view only) and
  76,290 timed endpoints.

Rebuild with the RTL fixes and a third ECO
------------------------------------------

The partition was rebuilt from synthesis at 3d34dad, with these changes
(each commit names its reason):

- RTL. The address sequencer's ``seq_update_data[101]`` and ``[3]`` are
  constants of the update's format, now driven outside its register, so
  that no RTL register is one that synthesis replaces by a constant; on the
  layout of 32b03f0 the rtl check already passed with this RTL (a scratch
  ``signoff run --only rtl``). The chunk buffer's slot rings are written
  by one process a ring, indexed by a generate variable, so the four-state
  reset simulation's RTL view builds in Icarus again.
- Global route. Input port buffers more than 30 um from their pins move to
  them (4 here; ``rsp_tx_ready``'s stood 116 um away in the last layout),
  and an electrical repair with the top's margins follows (394 cells
  resized, 278 buffers). The overflow fell from 22 to 2; setup at SS read
  -154.5 ps, on receive ports behind two or three of the clock stage's
  delay cells, which the ECO's swap is for.
- ECO (``flow/eco.tcl``). The SRAM clock buffers straddle the nearest
  VDD and VSS straps on M5 clear of the macros: in ``slice-signoff-5``
  their current ran 3.5 to 4.7 um along the 18 nm M2 rail to the nearest
  strap, where other cells stand at most 2.7 um from one. After the hold
  repair the changed cells are legalised, every net is estimated from the
  placement and the slew repair runs again with the global route stage's
  margins, since the repairs judge their own new nets by wire load models
  (EST-0027). Setup repair resizes and swaps threshold voltage only: its
  rebuffering stopped the first try (``slice-eco-6``, RSZ-0074), and had
  inserted nothing in earlier ECOs.

The ECO (``slice-eco-7``) read -190.8 ps and -25.2 ns at SS on the
extracted initial route, and -12.3 ps after its repairs on its own
estimate, with 358 hold buffers, 647 cells resized and 24 buffers from
the second slew repair.

The ECO's route (``slice-eco-route-4``, 12 threads, 2 h 19 min, 43.9 GB)
did not converge: 38,523 violations after the initial pass, then 10,244,
8,960, 2,074, 1,224, 868, 704, 469, 335, 326, 275, 233, 227, 156 and 156
after its fifteen passes, against seven passes to none for the ECO of
32b03f0. All 156 lie within x 200 to 240 um and y 160 to 180 um, among
the receive ports' nets in the strip inside the pins, where the global
route has always kept its last overflows: end-of-line keep-out on M4
(36) and M2 (24), shorts on M2 to M5 (34), and spacing. The ECO changed
1,262 cells and 2,764 nets against 832 and 1,664 then, and the global
route stage's new repair had added 278 buffers and resized 394 cells
before it; which of these crowded the strip has not been read. Its
extracted timing at SS: -17.3 ps setup, -0.4 ns in all, and 10.5 ps of
hold.

A route repair stage (``flow/route_repair.tcl``) was added after it: the
86 signal nets named in the violations lose their wires, and the router
runs again on the routed database with the other wires in place.
It had 2,841 violations after its initial pass, which took the time of a
full one, and was stopped 44 minutes in, at 2,490 violations 60% through
its first optimization pass (``slice-route-repair-1``). It stays in the
repository outside the default flow (``FINAL_FROM=route_repair``), and
the final stage read the ECO's route.

Final stage (``slice-final-5``, from ``slice-eco-route-4``):

::

    [INFO FLW-0070] final SS: setup WNS -17.3 ps, TNS -0.4 ns, hold WNS 10.5 ps.
    [INFO FLW-0070] final TT: setup WNS 40.9 ps, TNS 0.0 ns, hold WNS 0.4 ps.
    [INFO FLW-0070] final FF: setup WNS 68.5 ps, TNS 0.0 ns, hold WNS -6.9 ps.

- Setup at SS: -17.3 ps against -37.8 ps for the layout of 32b03f0, worst
  from ``rsp_rx_data_q[5]`` into the walker's ``walk_job_old``, and
  -11.1 ps at the ``rsp_tx_data[48]`` output; ``rsp_tx_ready`` is no
  longer among the worst.
- Hold at FF: -6.9 ps on a scan hop in the record slots
  (``u_slots/store_record[149]`` to ``u_slots/g_record[2].record[201]``),
  whose flops are clocked 38.6 ps apart; the ECO repaired hold at a 10 ps
  margin on its own estimates.
- ``scripts/measure_layout.tcl``: utilization 52.8% against the target of
  52%, 98,841 cells, SLVT 2.3%, six channels of at most 8.34 um, all
  1,774 signal pins on the east side.
- ``scripts/measure_clocks.tcl`` (with the final stage's SPEF): clk
  reaches its 18,174 registers at 351.8 to 453.9 ps at SS (102.1 ps of
  skew) and 206.9 to 275.3 ps at FF (68.4 ps), and the eight SRAMs at
  428.9 to 441.8 ps at SS. The script's earlier figures, from its own
  extraction, read about a quarter shorter (218 to 297 ps at SS for the
  layout of 32b03f0); those figures are not comparable with these.
- ``runs/sat_slice_route.png`` shows the routed cells by unit: the logic
  is packed into the northern two thirds and against the east edge, and
  the south-east quarter holds only the spare cells.

What fills the spot: in the window of x 200 to 226 um and y 155 to
185 um, cells cover 74.4% of the area in both this layout and that of
32b03f0 (a scratch odb count, 3,910 cells against 3,800), against 52.8%
over the core. About a third of them are hold buffers (1,320 and 1,333),
most from the clock stage's hold repair on the receive ports, and the
rest are the port flops and their logic. The rebuild added 75 repair
buffers there. The density alone therefore does not tell the two routes
apart; that the strip is filled to three quarters by port flops and their
hold buffers is what both share.

Sixth sign-off run
------------------

``signoff run -j 12 signoff/sat_slice.toml --record`` on ``slice-final-5``
(``slice-signoff-6``, from the checkout of 63b410f; 1 h 54 min, beside the
top's stages to global route):

::

    FAIL  drc          3 of 8 items passed, 992 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (217.57, 166.06) in sat_slice, (217.57, 166.08) in sat_slice; stock blocks have none
            fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (220.49, 178.62) in sat_slice, (220.50, 178.62) in sat_slice, (220.16, 178.33) in sat_slice and 11 more; stock blocks have none
            fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at (221.68, 177.71) in sat_slice, (221.68, 177.72) in sat_slice, (217.16, 171.83) in sat_slice and 3 more; stock blocks have none
            fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (218.05, 172.72) in sat_slice, (221.24, 170.58) in sat_slice, (220.81, 170.05) in sat_slice; stock blocks have none
            fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (221.68, 177.71) in sat_slice; stock blocks have none
    FAIL  lvs          6 of 7 items passed, 1744 s
            fail shorts: 17 shorts: net35223 to rsp_rx_data[133], net21560 to net21616 to net21657 to net34782, net21790 to net34712 to rsp_rx_data[1] to rsp_rx_data_q[126], net19895 to rsp_rx_data[210], rsp_rx_valid to u_slots/_20248_ and 12 more
    FAIL  electrical   13 of 14 items passed, 2302 s
            fail pending/*: nothing fails under the pending row sat_slice:electrical: remove the row
    OPEN  slack        32 of 36 items passed, 2304 s
            fail setup/func/SS: -0.017297 ns (at least 0), rsp_rx_data_q[5]$_DFF_P_/QN to u_walker/walk_job_old[46]$_DFF_P_/D; 110 of 37509 endpoints miss, by 0.4863 ns in all
            fail output_setup/func/SS: -0.008262 ns (at least 0), u_rsp_tx/tx_data[48]$_DFFE_PP_/QN to rsp_tx_data[48]; 7 of 636 endpoints miss, by 0.02369 ns in all
            fail hold/func/FF: -0.006861 ns (at least 0), u_slots/store_record[149]$_DFF_P_/QN to u_slots/g_record[2].record[201]$_DFF_P_/SI; 1 of 37509 endpoints miss, by 0.006861 ns in all
            fail hold/shift/FF: -0.006861 ns (at least 0), u_slots/store_record[149]$_DFF_P_/QN to u_slots/g_record[2].record[201]$_DFF_P_/SI; 1 of 37509 endpoints miss, by 0.006861 ns in all
    FAIL  ir           2 of 3 items passed, 2438 s
            fail pending/*: nothing fails under the pending row sat_slice:ir: remove the row
    FAIL  clocks       7 of 10 items passed, 6008 s
            fail port_skew/func/SS/clk: 0.054985 ns (at most 0.053334), rsp_rx_data_q[261]$_DFF_P_/CLK at 0.4238, mean 0.3689; 45 of 1767 port registers over
            fail slew/func/TT: 71.478 ps (at most 60), u_slots/g_record[0].record[76]$_DFF_P_/CLK; 5 of 18174 pins over
            fail slew/shift/TT: 71.478 ps (at most 60), u_slots/g_record[0].record[76]$_DFF_P_/CLK; 5 of 18174 pins over
    FAIL  routing      4 of 25 items passed, 6685 s
            fail rules/Cut_Short/V3: 1 in .../routing/violations.txt: rsp_rx_valid and u_slots/_20248_ at 220.617 175.644 um
    SIGNOFF FAIL sat_slice (not signed off): 20 passed; failed: routing, ir, drc, lvs, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- Passed: rtl (the two registers of ``slice-signoff-5`` are gone), equiv,
  gatesim, crossings, mutants, coverage, grid, power, placement, macros,
  parasitics, corners, sdc, constrained, exceptions and five more.
- electrical and ir find nothing over their limits on this layout; the two
  checks failed only because their pending rows from ``slice-signoff-5``
  were still listed (removed since). IR reads 0.27%
  on VDD and 0.35% on VSS, against 0.51% and 0.57% before the SRAM clock
  buffers moved onto the straps.
- drc, lvs and routing fail at the spot where the ECO's route stopped, and
  the clocks check's skew and slew misses lie at or beside it (the receive
  port flops and the record slots); clocks passed on the layout of
  32b03f0.
- slack: setup -17.3 ps at 110 endpoints (-34.1 ps at 296 before), hold
  -6.9 ps at one scan hop.
- The run recorded 17 figures in ``runs/signoff.csv``, among them 80.3 mW
  of power (an estimate: the SRAM has a typical view only) and 78,844
  cells at synthesis.

Rebuild from the clock stage for the crowded receive strip
----------------------------------------------------------

Cause of the unfinished route, read on the databases of the rebuild of
3d34dad (scratch odb and OpenSTA sessions):

- Cells in the window of x 200 to 226 um and y 155 to 185 um, stage by
  stage: 54.5% of its area after placement, 73.8% after the clock stage,
  73.9% after global route and 74.4% after the ECO. The clock stage's hold
  repair put 1,284 delay cells there; the ECO added 52. In the 10 x 21 um
  window of the 156 violations (x 214 to 224 um, y 160 to 181 um, at the
  east pins), cells whose outlines reach into it cover 105% of its area in
  this layout and 104% in that of 32b03f0, 747 and 754 of them delay
  cells. Both layouts are equally full there; the earlier one's route
  happened to converge.
- The receive ports' flops there were clocked late. One last-level
  branch buffer of the register tree, ``clkbuf_5_29__f_clk_regs``, drove
  28 leaf buffers in a column 7 um wide and 36 um tall along the east edge
  (60 fF once routed); its leaves took 70 ps at FF against about 24 ps
  elsewhere, so that ``rsp_rx_data_q[261]`` was clocked at 275.3 ps
  against the registers' mean of 215.6 ps at FF, and at 423.8 ps against
  368.9 ps at SS (the clocks check's port skew miss). Two more branches
  drove 25 and 22 leaves. The tree builder's last level splits the sinks
  by their mean count (14 a branch), so a crowded region gets a
  crowded branch.
- The receive ports' hold paths then carried two or three HB4 delay cells
  each, with hold slack to spare once routed: 65.7 ps at FF on
  ``rsp_rx_data[261]`` and 95.3 ps on ``rsp_rx_data[138]`` (extracted,
  slice-final-5), where the clock stage had repaired to 10 ps above its
  input margin of 40 ps. From the clock stage's estimate (both corners,
  clock wires on M5, no margin) to the extracted wires these paths lost
  9.7 to 23.5 ps of hold at FF.

Changes (f9a2968): the clock stage splits each last-level branch that
drives more than 20 leaf buffers into two halves along its longer side,
the second half on a copy of the branch buffer fed from the same net
(three branches in the partition); the inputs' hold margin at the clock
stage falls from 40 to 25 ps, since the ECO's hold repair on the routed
wires takes what the estimate misses.

- Clock stage (``slice-cts-8``, 17 min): setup -46.1 ps and -11.4 ns at
  SS, hold 10.0 ps at SS and 6.9 ps at FF (-2.3 ps before). The database
  holds 12,983 delay cells and buffers from hold repair, against 13,398;
  the 10 x 21 um window holds 626 of them against 747 (100.3% of its area
  against 104.8%). ``rsp_rx_data_q[261]`` is clocked 9.3 ps earlier at
  FF and its input carries two delay cells instead of three.
- Global route (``slice-groute-13``, 3 min): overflow 0 (was 2), setup
  -81.3 ps and -45.9 ns at SS (was -154.5 ps and -59.8 ns), hold -21.8 ps
  at SS and -21.0 ps at FF, left to the ECO.
- Initial detailed route (``slice-droute-8``, 25 min, 39.1 GB): 31,626
  violations, which the ECO's route replaces.
- ECO (``slice-eco-8``, 9 min, 5.8 GB): -71.2 ps and -22.8 ns at SS before
  repair (-190.8 ps before), hold -8.9 ps at SS, -10.1 ps at TT and
  -15.0 ps at FF; 21 delay cells swapped, 722 cells resized, 263 hold
  buffers (358 before), 22 buffers from the second slew repair; setup
  0.03 ps on its own estimates; 1,326 cells new, resized or moved, and
  2,972 nets with new guides.
- ECO route (``slice-eco-route-5``, 12 threads, 1 h 42 min, 43.3 GB):
  37,223 violations after the initial pass, then 7,681, 6,638, 492, 79,
  39, 39 and 0 after its seventh optimization pass. The strip that stopped
  ``slice-eco-route-4`` at 156 routed clean.

Final stage (``slice-final-6``, from ``slice-eco-route-5``, 4 min)::

    [INFO FLW-0070] final SS: setup WNS -6.9 ps, TNS -0.0 ns, hold WNS 6.6 ps.
    [INFO FLW-0070] final TT: setup WNS 67.4 ps, TNS 0.0 ns, hold WNS -2.9 ps.
    [INFO FLW-0070] final FF: setup WNS 104.9 ps, TNS 0.0 ns, hold WNS -9.8 ps.

- Setup at SS: -6.9 ps (was -17.3 ps), on ``chunk_data[193]``, whose
  input carries three HB4 delay cells (472 ps at SS) to a flop clocked
  35.6 ps before the registers' mean; -3.0 and -1.5 ps on two receive
  ports, and nothing else below zero.
- Hold: -9.8 ps at FF and -2.9 ps at TT on one endpoint, the same scan hop
  as in ``slice-final-5`` (``u_slots/store_record[149]`` to
  ``u_slots/g_record[2].record[201]``): a direct QN to SI connection with
  no delay cell, between flops clocked 198.4 and 239.9 ps at FF (the
  second behind a record slot's clock gate). The ECO had met it at its
  10 ps margin on the wires before its route, which routes the clock nets
  again too. The next endpoints at FF have 1.7 ps and more. There is no
  ECO on this final routed database (a scratch OpenSTA session on the
  final SPEF of each corner).
- ``scripts/measure_layout.tcl``: utilization 52.7% against 52% (miss),
  98,489 cells, SLVT 2.4%, six channels of at most 8.34 um, all 1,774
  signal pins on the east side.
- ``scripts/measure_clocks.tcl`` (final stage's SPEF): clk reaches its
  18,174 registers at 353.7 to 433.1 ps at SS (79.3 ps of skew, against
  102.1 ps in ``slice-final-5``) and 207.1 to 254.3 ps at FF (47.2 ps,
  against 68.4 ps); the eight SRAMs at 430.7 to 445.0 ps at SS.
- ``runs/sat_slice_route.png`` is redrawn from this layout; the placement
  is that of ``slice-place-8``, so the logic still fills the northern two
  thirds and the east edge.

Seventh sign-off run
--------------------

``signoff run -j 8 signoff/sat_slice.toml --record`` on ``slice-final-6``
(``slice-signoff-7``, from the checkout of 104de90; 1 h 42 min, beside the
top's stages):

::

    FAIL  drc          3 of 4 items passed, 1274 s
            fail pending/*: nothing fails under the pending row sat_slice:drc: remove the row
    FAIL  lvs          7 of 8 items passed, 1317 s
            fail pending/*: nothing fails under the pending row sat_slice:lvs: remove the row
    OPEN  slack        30 of 36 items passed, 1481 s
            fail output_setup/func/SS: -0.004052 ns (at least 0), u_rsp_tx/tx_data[3]$_DFFE_PP_/QN to rsp_tx_data[3]; 13 of 636 endpoints miss, by 0.0243 ns in all
            fail setup/func/SS: -0.000562 ns (at least 0), chunk_data[193] to chunk_data_q[193]$_DFF_P_/D; 1 of 37509 endpoints miss, by 0.000562 ns in all
            fail hold/func/TT: -0.002905 ns (at least 0), u_slots/store_record[149]$_DFF_P_/QN to u_slots/g_record[2].record[201]$_DFF_P_/SI; 1 of 37509 endpoints miss, by 0.002905 ns in all
            fail hold/func/FF: -0.009828 ns (at least 0), u_slots/store_record[149]$_DFF_P_/QN to u_slots/g_record[2].record[201]$_DFF_P_/SI; 1 of 37509 endpoints miss, by 0.009828 ns in all
    PASS  ir           2 of 2 items passed, 3563 s
    FAIL  clocks       10 of 11 items passed, 5160 s
            fail pending/*: nothing fails under the pending row sat_slice:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 5615 s
            fail pending/*: nothing fails under the pending row sat_slice:routing: remove the row
    SIGNOFF FAIL sat_slice (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

(The slack lines of shift mode, the same hold endpoint, and the pending
row's text after each line are left out here.)

- drc, lvs, routing and clocks find nothing on this layout: no deck
  marker, no short or open, no router violation, port-register skew
  35.5 ps at SS against 53.3 ps (27.5 ps at TT, 22.1 ps at FF), clock-pin
  slew at most 56.8 ps at TT against 60 ps. The four checks failed only
  on their pending rows from ``slice-signoff-6``, which are removed since.
- ir: 0.25% on VDD and 0.34% on VSS against 0.5%.
- slack: setup -0.6 ps at one input (``chunk_data[193]``) and -4.1 ps at
  13 response outputs; hold -9.8 ps at FF and -2.9 ps at TT at the one scan
  hop of the final stage. This is the only open item of the partition.
- 22 checks pass, rtl, equiv, gatesim, crossings, mutants (the same five
  survivors), electrical, ir and power among them. Power reads 80.2 mW
  (an estimate: the SRAM has a typical view only). The run recorded
  17 figures in ``runs/signoff.csv``.
