Partition placement
===================

``make place LEVEL=sat_slice`` on the 150 x 235 um outline, with the record
macros along the north edge (MY), the index macros along the south edge
(R180), 8 um channels and every pin on the east edge. No setup repair was
run at this stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (488f694, global placement)
     - run 2 (630562a, detailed placement)
   * - WNS at SS
     - -1094 ps
     - -848 ps
   * - TNS at SS
     - -4,075 ns
     - -5,314 ns
   * - hold at SS
     - \-
     - -7 ps
   * - utilization
     - \-
     - 68% (70.8% with taps, by ``scripts/check_floorplan.tcl``)
   * - global placement time, 6 threads
     - 937 s
     - 395 to 481 s

The worst path of run 1, from the report of ``report_checks``::

    0 ^ u_slots/_67188_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    1068 ^ u_slots/_38746_/Y (OR2x2_ASAP7_75t_L)
    1115 ^ u_walker/_2827_/Y (OA211x2_ASAP7_75t_R)
    ...
    1491 v u_walker/_4822_/Y (INVx1_ASAP7_75t_R)
    1559 ^ u_slots/_55022_/Y (INVx1_ASAP7_75t_R)
    ...
    2104 v u_slots/_69482_/D (SDFHx1_ASAP7_75t_L)
    -1094   slack (VIOLATED)

The slot select, the walker's rules and the slot update form one path of
about 50 gate levels in one cycle. The worst endpoint of each unit in run 1
was: ``record_slots`` -1094 ps, ``chunk_buffer`` -812 ps, ``record_home``
-744 ps (into the macros' write data), ``chunk_walker`` -578 ps,
``addr_sequencer`` -377 ps, ``index_unit`` -250 ps. These are RTL faults,
not flow settings: the walker must read its record from a register of its
own, loaded a cycle ahead, and write the slot a cycle later, and the home's
write data and the chunk buffer's pop need a stage each. That work is open.

The partition cells need 10,089 um2 against the 5,120 um2 that the outline
allows for 52% once routed, so the utilization target is missed until the
RTL shrinks or the outline grows. ``check_floorplan.tcl`` passes every
other target on run 2: macro rows and orientations, channels, pins on the
east edge on M4 and M6, layers, and four balanced chains of 4,323 and 4,324
flops.
