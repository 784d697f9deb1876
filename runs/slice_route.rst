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
