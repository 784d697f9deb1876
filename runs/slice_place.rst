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

Placement of the mended RTL
---------------------------

The RTL that mends design review cases 16, 24, 26 and 30 and the
unnamed tag grows the partition from 78,852 to 94,207 cells at synthesis
(fd92fee): the walker and chunk buffer double for the address groups and
restart entries, and the home gains its write-back lane and write
buffer. ``make LEVEL=sat_slice THREADS=8 place`` on it (``slice-place-7``)
read::

    worst slack max -33.4
    tns max -4730.9
    worst slack min -7.1
    Design area 26838 um^2 52% utilization.

Of its 336 failing endpoints, 230 were in the home: from the second
stage's match registers through the lock lookup into the queue heads and
waiter links (123 endpoints, -29.3 ps), and from the scrubber's pointer
through a 512-way map read into the macros' enables (-33.4 ps). The rest
were the walker's direction bit into its verdict (-25.1 ps), the slots'
keep and attach logic (-21.6 ps) and the chunk buffer's records into the
walker (-15.8 ps). The home's queue writes then moved a cycle after their
operation (design review case 31), the scrubber's map bit is kept a cycle
ahead, and the walker and slots decide their tag rule and limit compares
last. Trial placements of each unit's change alone at four threads, not
kept, read -24.4 ps (home) and -22.7 ps (walker and slots).

``slice-place-8`` places both together with the restart fix of 1e34d15
(e0d0692, eight threads, 95,518 cells at synthesis)::

    worst slack max -32.2
    tns max -1140.4
    worst slack min -7.1
    Design area 26894 um2 52% utilization.
    Cells 106330: LVT 42784, RVT 61536, SLVT 2010 (1.9%).

TNS falls from -4.73 ns to -1.14 ns and the home has no failing endpoint
left, but the worst slack barely moves. Its 213 endpoints, grouped by
start and end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_walker/inbound``
     - ``u_walker/walk_job_old``, ``record``, ``local_handle``
     - 60
     - -32.2
   * - ``rsp_rx_data_q``
     - ``u_slots/keep``
     - 6
     - -25.0
   * - ``u_slots/slot_state``
     - ``u_wb_tx/tx_data``
     - 40
     - -17.8
   * - ``rsp_tx_ready``
     - ``u_rsp_tx/tx_data``
     - 60
     - -9.4
   * - ``u_rsp_tx``, ``u_req_tx`` ``tx_data``
     - the output ports
     - 8
     - -6.8
   * - ``scan_en``
     - scan enables in the sequencer, slots and home
     - 24
     - -3.9

The walker's direction bit selects both the tag compare and the address
changes, and in the trial of the walker alone its record paths read -2.5
ps, so the restart fix of 1e34d15 or the placement moved it; which one
has not been found.

Second setup repair
~~~~~~~~~~~~~~~~~~~

The repair of ``slice-place-8`` stopped with RSZ-0062 at -35.8 ps after
2,051 threshold voltage swaps, with faster flavours still free (SLVT was
1.9% of cells against a limit of 32%). A repair over every failing
endpoint with 100 iterations, run alone, ended at -42.6 ps. Run twice,
the second time with a 5 ps margin, so that it picks its endpoints again
from the improved netlist, it met timing (``slice-place-9``, ca702a9, on
the global placement of ``slice-place-8``, eight threads)::

    final |       0 |     168 |       26 |      0 |     6 |    +0.0% |    5.036 |        0.0 |        0.0 |      0 | u_walker/walk_job_old\[58\]$_DFF_P_/D
    worst slack max 5.6
    tns max 0.0
    worst slack min -7.1
    Cells 106357: LVT 42814, RVT 61517, SLVT 2026 (1.9%).

The tree stage's setup repair runs twice in the same way.
