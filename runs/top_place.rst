Top placement and global route
==============================

``make place LEVEL=sat_top`` and ``make global_route LEVEL=sat_top`` on the
notched 400 x 486 um die, with the four slices as hardened blocks from the
partition's placement-stage abstract. Figures through the slices rest on
that abstract and are estimates.

* Setup WNS -946 ps is ``scan_en`` into the slices, whose own ``scan_en``
  tree is slow in the abstract. With ``scan_en`` and ``test_mode`` held as
  sign-off holds them, WNS is -44 ps and TNS -229 ps, at the collector's
  flops.
* The global route has no overflow on M2 to M7, and 3,629 nets cross the
  die's mid-height (243 um), against about 2,700 in the plan. M7 is 32%
  used. This shows the spine's mid-height cut routing for design review
  finding 15, at global route only. An earlier route with a stand-in
  abstract had 42 overflows at the mouth of the AXI4-Lite channel.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5             1104816        480039           43.45%             0 /  0 /  0
    M7              728221        233870           32.12%             0 /  0 /  0
    Total          6393290       2204648           34.48%             0 /  0 /  0
    [INFO FLW-0060] 3629 nets cross the die's mid-height at 243.0 um.

The top's own logic synthesized to 27,563 cells against the estimate of
17,000: response crossbar 5,428, collector 5,417, distributor 5,397,
write-back crossbar 5,214 and register file 4,388.

AXI4-Lite region
----------------

The top's placed setup miss on ce80761 (-182.9 ps with the test ports
held) is the AXI4-Lite slave strung along the 226 um channel, into the
register file's crossing from ``clk_axi`` to ``clk``. Trial runs of the top
floorplan on fd17018 tried to hold the slave, its reset synchronizer and
the register file in a placement region at the channel's mouth. The global
placer counts the notch's 14,200 um2 blockage into the fixed area of every
region, so a 40 x 100 um region got a target density below zero
(``GPL-0302``) and diverged (``GPL-0307``), and regions large enough to
absorb that count left cells that the detailed placer could not legalize
(``DPL-0036``, ``DPL-0017``). No region is kept, and the crossing's fix is
open.

Scan inputs in the functional mode
----------------------------------

Run ``top-place-3`` (commit 518c2ea, 4 threads) placed the top against the
partition's views written from its clock-tree database (``ABSTRACT_FROM=cts``),
so its figures are estimates. With ``scan_en`` and ``test_mode`` given no
share of the cycle, the worst placed paths were the scan inputs, at half a
period, into the slices' first scan flops:

::

    u_slice0/scan_in[0] (sat_slice)       628.6  857.6 -229.0 (VIOLATED)
    u_slice2/scan_in[0] (sat_slice)       628.6  796.1 -167.5 (VIOLATED)
    u_slice1/scan_in[0] (sat_slice)       628.6  677.0  -48.4 (VIOLATED)
    u_slice0/req_tx_answer_ready (sat_slice)  549.5  576.0  -26.5 (VIOLATED)
    u_reg_file/_8710_/D (SDFHx1_ASAP7_75t_L) 1005.3 1015.6  -10.3 (VIOLATED)

The partition's view asks for a scan input 222 ps ahead of its clock,
because the partition's hold repair put delay cells behind the pin, and the
wire from the top edge to u_slice0 takes about 320 ps. A scan input reaches
a register only while ``scan_en`` is high, which the functional mode holds
low, so the functional SDC and the sign-off configuration now give the scan
inputs no share of the cycle. Shift mode still times them. Sign-off's
early run on the top then failed, since it wants every functional input
budget above 0, so the inputs now keep 100 ps outside the top (dff82ce).

Without the scan inputs the worst endpoint is -26.5 ps, a slice's crossbar
ready, and six endpoints miss in all (three crossbar readies, one register
file flop at -10.3 ps and two distributor flops). This is within the placed
target of about -53 ps. These figures come from
a report on the placed database with the test ports held, since the
stage's own report leaves them free (-236.6 ps there, the scan enable
into the slices).

Clock tree and global route on 7c4c25d
--------------------------------------

Run ``top-place-4`` placed the top at -6.6 ps (TNS -26 ps) with the flow's
SDC, which now treats the scan enable and test mode setup paths as false
and gave the scan inputs no share of the cycle. The partition's views again
came from its clock-tree database, so the figures are estimates.

The top's clock step now repairs setup itself (``top-cts-3``). Before that,
``top-cts-2`` had skipped the repair under the shared stage's tenth-of-a-period
rule and missed by 213 ps with the test ports held.

::

    [INFO FLW-0105] u_slice1: pin 515.9 ps, its flops about 743.3 ps, top registers 692.5 ps.
    [INFO FLW-0070] cts_tree SS: setup WNS -92.6 ps, TNS -1.5 ns, hold WNS -162.4 ps.
    [INFO FLW-0070] cts SS: setup WNS -85.5 ps, TNS -0.9 ns, hold WNS 11.0 ps.
    [INFO FLW-0070] cts FF: setup WNS 115.3 ps, TNS 0.0 ns, hold WNS 7.2 ps.

The worst path is the crossbar's same-cycle ready. It leaves u_slice1 on
``rsp_tx_data`` 220 ps after its clock, crosses the response crossbar's
arbiter and reaches u_slice3's ``rsp_tx_ready`` 535 ps later, and the
partition's view asks for the ready 270 ps ahead of its clock. u_slice1's
flops are clocked 51 ps after the top's registers, and that counts against
the path too. The top's part of the path takes 535 ps, where the two
slices' clocks and views leave it 450 ps.

The global route overflows in the write-back crossbar, where the spine
meets the channel between the slice rows at mid-height:

.. list-table::
   :header-rows: 1

   * - run
     - M2, M3 adjustment
     - M4, M5 adjustment
     - overflow
   * - ``top-groute-4`` (from ``top-cts-2``)
     - 0.55, 0.4
     - 0.20
     - 15
   * - ``top-groute-5`` (from ``top-cts-2``)
     - 0.4, 0.3
     - 0.20
     - 1, on M5 at (359.7, 238.3) um
   * - ``top-groute-6`` (from ``top-cts-3``)
     - 0.4, 0.3
     - 0.15
     - 5
   * - ``top-groute-7`` (from ``top-cts-3``)
     - 0.25, 0.25
     - 0.15
     - 2

A trial that kept 90% of M2 to M5 in a band across the spine at
mid-height (``set_global_routing_region_adjustment``) gave 169 overflows
and was not kept. The global placer packs the top's logic at a target
density of 0.6 although it fills only 13.7% of the rows, so the crossbars
crowd the spine's middle. The next top run should set a lower target
density for the top. The shared placement script was not changed in this
session, since the partition's routed chain depends on it. The top has
not been routed in detail on this commit.

Lower target density
--------------------

``make LEVEL=sat_top THREADS=4 SLICE_THREADS=8 ABSTRACT_FROM=cts
global_route`` on 0ca30bc and ef1b40a (runs ``top-place-5``,
``top-cts-5``, ``top-groute-8``), on the partition's views from its clock
tree of 0614727 (estimates), places the top at a target density of 0.30
where the logic fills 13.8% of the rows:

::

    [INFO FLW-0050] Logic fills 13.8% of the rows, target density 0.30.
    worst slack max -22.8
    [INFO FLW-0070] cts SS: setup WNS -116.5 ps, TNS -5.1 ns, hold WNS 8.5 ps.
    [INFO FLW-0070] cts FF: setup WNS 45.3 ps, TNS 0.0 ns, hold WNS 3.2 ps.
    Total          9766317       2480112           25.39%             0 /  0 /  0
    [INFO FLW-0070] global_route SS: setup WNS -129.7 ps, TNS -35.1 ns, hold WNS 8.6 ps.
    [INFO FLW-0070] global_route FF: setup WNS 136.9 ps, TNS 0.0 ns, hold WNS -2.9 ps.

Global routing now ends with no overflow, at 25% of the resources, with
M2 and M3 held back by a quarter and M4 and up by 5% to 15%. The worst
setup paths at global route are a slice's ready into the response
crossbar's data gate (-129.7 ps), the distributor's head beat into its
credit counters (-121 ps) and the AXI4-Lite slave into the register file
(-117 ps). The top's own clock tree reaches its registers at about 842 ps
at the slow corner before they are delayed to meet the slices (873 ps),
far more than the partition's 288 to 464 ps. A clock path to the
distributor's credit counters, read on the clock-tree database at SS:

::

    280.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    458.0 ^ delaybuf_124_clk/Y (BUFx12_ASAP7_75t_L)
    ...     delaybuf_125_clk to delaybuf_136_clk, 23.9 ps each
    769.1 ^ delaybuf_137_clk/Y (BUFx12_ASAP7_75t_L)
    797.7 ^ clkbuf_leaf_20_clk/Y (BUFx12_ASAP7_75t_L)
    871.9 ^ u_distributor/u_head_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    984.1 ^ u_distributor/head_beat[286]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder adds a chain of 14 delay buffers (about 335 ps) on the
register tree, about the slices' own insertion delay, which it reads from
their views and balances against. A trial of the top's clock stage alone
with ``clock_tree_synthesis -no_insertion_delay`` (same placement, flow
files of ef1b40a with that flag, 3 threads, stopped after the step below)
brought the registers to 475 ps, but the slices' clock pins could come no
earlier than 422 to 453 ps, on spurs of one to six buffers and 84 to 457 um
from the clock port, so the top's step delayed its registers again, to
821.5 ps:

::

    [INFO FLW-0102] Top registers' mean clock arrival 475.0 ps, slice tree 288.0 to 463.5 ps.
    [INFO FLW-0107] u_slice2 clock buffer on a spur of 6 buffers from the port, 457.2 um long, for 48.3 ps.
    [INFO FLW-0109] The clk tree delayed by 12 buffers, its registers at 821.5 ps.

The top's clock latency is therefore set by the path from the clock port
to the farthest slice's pin plus the slice's own tree, not by the chain,
and the flag gains about 50 ps. It was not kept. The top has not been
routed in detail on these views.
