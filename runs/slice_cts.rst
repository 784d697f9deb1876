Partition clock tree
====================

``make LEVEL=sat_slice THREADS=8 route`` on commit fd17018 (run
``slice-cts-2``) placed the partition at -2.6 ps of setup slack (TNS -5.3
ps) on estimated wires with ideal clocks, and then lost 250 ps once the
clock tree was built:

::

    [INFO FLW-0070] cts_tree SS: setup WNS -247.6 ps, TNS -48.7 ns, hold WNS -71.3 ps.
    [WARNING FLW-0082] Setup repair skipped: the slow corner misses by 252 ps.
    [INFO RSZ-0046] Found 12260 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13421 hold buffers.
    [INFO FLW-0070] cts SS: setup WNS -249.2 ps, TNS -51.1 ns, hold WNS -45.1 ps.
    [INFO FLW-0070] cts FF: setup WNS 70.6 ps, TNS 0.0 ns, hold WNS -37.6 ps.

Setup
-----

The worst endpoints are clock-gate enables. A gate sits at the root of its
own subtree, so its clock arrives the depth of that subtree ahead of the
flops that launch its enable:

::

    443.6  clock network delay (propagated)          u_home/_40162_/CLK
   1450.4  data arrival time                         u_rsp_tx/u_tx_gate/u_icg/ENA
    242.6  clock network delay (propagated)          u_rsp_tx/u_tx_gate/u_icg/CLK
   -247.6  slack (VIOLATED)

The tree builder gave each gated net two levels of buffers (``CTS-0013``,
``CTS-0018``) and balanced the gates early by that much. The second group
of misses was the scan enable into the gates' ``SE`` pins (-230 ps), which
the flow leaves free and sign-off holds at 0.

Two trial runs of the clock stage alone, on the same placement with 4
threads, split every gate by location into clones:

.. list-table::
   :header-rows: 1

   * - trial
     - gates after the split
     - gate clock against launching flops
     - setup WNS after the tree
   * - clones of 24 flops, stock subtrees
     - 80 gates split into 618 more
     - 248 ps against 404 ps
     - -686 ps (scan enable into the new ``SE`` pins)
   * - clones of 16 flops (ICGx2), no subtree below a gate, free flops on
       delay buffers
     - 121 gates split into 962 more
     - 284 ps against 415 ps
     - -310 ps

A gate's own delay at the slow corner (about 130 ps into 16 flops) is then
the loss, so splitting gains about 70 ps and leaves the enables with about
1 ns of logic still short. It was not kept. The changes taken into the next
run (``slice-cts-3``) are at the cause instead. The crossbar transmit gates'
enables no longer include the source's valid, which is the end of the
home's deep logic, and the flow's SDC gives the scan enable and test mode
no share of the cycle, since they change only while the tester holds the
clock.

Hold
----

A count of the hold misses on the same placement after the tree, before
repair, by endpoint pin:

.. list-table::
   :header-rows: 1

   * - corner
     - endpoints
     - scan input (``SI``)
     - port inputs (``D``)
     - SRAM write data and address
     - other ``D``
   * - FF
     - 5,740
     - 4,136
     - 868
     - about 580
     - 163
   * - SS
     - 3,304
     - 2,033
     - 933
     - about 300
     - 34

The repair used two or three buffers an endpoint and stopped at its limit of
a fifth of the cells. About 200 port flops on the receive buses still miss
hold by up to 52 ps at SS after global route, against a port budget of 0 ps
at the mean clock arrival, because those flops are clocked about 70 ps after
the mean. The next run frees the kit's delay cells (``HB*xp67``) for the
hold repair and raises its buffer limit to 30%.

Next run
--------

``slice-cts-3`` (commit 886c843, 6 threads) carries both changes, and its
placement met setup (0.0 ps). After the tree:

::

    [INFO FLW-0070] cts_tree SS: setup WNS -178.7 ps, TNS -51.5 ns, hold WNS -87.1 ps.
    [WARNING FLW-0082] Setup repair skipped: the slow corner misses by 183 ps.
    [INFO RSZ-0046] Found 12808 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12786 hold buffers.
    [INFO FLW-0070] cts SS: setup WNS -178.1 ps, TNS -50.2 ns, hold WNS -2.2 ps.
    [INFO FLW-0070] cts FF: setup WNS 94.4 ps, TNS 0.0 ns, hold WNS -25.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-cts-2`` (fd17018)
     - ``slice-cts-3`` (886c843)
   * - setup WNS at SS
     - -249.2 ps
     - -178.1 ps
   * - hold WNS at SS and FF
     - -45.1 ps, -37.6 ps
     - -2.2 ps, -25.3 ps
   * - hold buffers
     - 13,421
     - 12,786

The worst setup endpoints are still gate enables (the slots' job gate, the
write-back entry gates and the home's lock-holder gates), each about 180 ps
short for the same reason. The hold repair still stops within its margin,
though far closer.

A third trial of the clock stage alone, on the placement of ``slice-cts-3``
with 3 threads, ran the setup repair in spite of the miss. In under 16
minutes it took the slow corner from -178.7 ps to -83.9 ps (TNS -0.73 ns),
with 1,038 cells resized and 37 buffers:

::

    final |  2 |  1038 |  37 |  0 |  1 | +0.0% | -83.907 | -733.0 | -2182.1 | 258 | u_rsp_tx/u_tx_gate/u_icg/ENA

The rule that skips the repair beyond a tenth of the period therefore costs
about 95 ps, and the next run should drop it. The worst endpoint left is the
response transmit gate, whose enable is the crossbar's ready, which the port
budget brings in at 650 ps, against a gate clocked about 180 ps ahead of
the flops. A plain enable flop in place of that gate would end the path at a
flop's clock. The trial was stopped during its hold repair.

Clock tree with setup repair always
-----------------------------------

``make LEVEL=sat_slice THREADS=8 global_route`` on b77360d (run
``slice-cts-4``) carries the changes that the partition's first sign-off
run called for: the crossbar transmit register on a plain enable in place
of its clock gate, setup repair after the tree bounded by its iterations
instead of skipped, an electrical repair with a 20% slew margin and a
second hold repair after the delay cells, and the inputs' hold timed 40 ps
early in that repair only. From the clock stage's log:

::

    [INFO FLW-0070] cts_tree SS: setup WNS -248.2 ps, TNS -53.4 ns, hold WNS -89.1 ps.
        final |       2 |     989 |       49 |      0 |     1 |    +0.0% |  -45.695 |    -4399.3 |    -6590.1 |    697 | u_slots/u_job_gate/u_icg/ENA
    [INFO RSZ-0032] Inserted 1886 hold buffers.
    [INFO FLW-0070] cts SS: setup WNS -47.0 ps, TNS -12.8 ns, hold WNS 13.7 ps.
    [INFO FLW-0070] cts FF: setup WNS 70.6 ps, TNS 0.0 ns, hold WNS -5.5 ps.

Setup after the tree went from -178.1 ps (``slice-cts-3``) to -47.0 ps,
and the worst endpoint is now the slots' job gate, not the transmit gate.
That run also buffered every port at placement, which put 1,771 buffers
along the pin edge, and its global route overflowed there by 5,223. The
next run (``slice-cts-5``, 0614727) buffers at the end of the clock stage
only the ports that the repairs left bare, beside the logic that they
meet:

::

    [INFO FLW-0083] Buffers added at 228 ports.
    [INFO FLW-0070] cts SS: setup WNS -45.2 ps, TNS -11.1 ns, hold WNS 14.0 ps.
    [INFO FLW-0070] cts FF: setup WNS 89.9 ps, TNS 0.0 ns, hold WNS -5.9 ps.

The hold repair stopped within its margin at a write-back transmit flop
(``u_wb_tx/tx_data[192]``, -11.5 ps against the 10 ps margin). Its path
was not read.
