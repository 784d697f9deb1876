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
inputs no share of the cycle. Shift mode still times them.

Without the scan inputs the worst endpoint is -26.5 ps, a slice's crossbar
ready, and six endpoints miss in all (three crossbar readies, one register
file flop at -10.3 ps and two distributor flops). This is within the placed
target of about -53 ps. These figures come from
a report on the placed database with the test ports held, since the
stage's own report leaves them free (-236.6 ps there, the scan enable
into the slices).
