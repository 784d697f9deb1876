Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 32 ps of setup
uncertainty. Up to placement the wires are estimated and the clocks ideal,
after the clock tree the clocks are propagated, and after detailed routing
the parasitics are extracted. Placement reads the slow corner only, and
later stages name the corner of each hold figure. The SRAM has a typical
view only, so every figure that passes
through it is an estimate. A dash means that the stage did not give the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``slice-synth-1``
     - 488f694
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 88,732 cells, 23,002 um2 with macros
   * - ``slice-place-1``
     - 488f694
     - global placement
     - -1094
     - -4,075
     - \-
     - \-
     - \-
     - 88,732 cells
   * - ``slice-synth-2``
     - 1f43e8c
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 68,487 cells, 21,097 um2 with macros
   * - ``slice-place-2``
     - 630562a
     - detailed placement
     - -848
     - -5,314
     - -7
     - \-
     - \-
     - 80,580 cells, 23,353 um2, 68%
   * - ``top-place-1``
     - 630562a
     - detailed placement
     - -946 (-44 with test ports held)
     - -1,736
     - -7
     - \-
     - \-
     - 27,563 cells at synthesis, 76% of the spine rows
   * - ``top-groute-1``
     - 630562a
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - 3,629 nets cross mid-height
   * - ``slice-place-3``
     - 5fd706a
     - detailed placement, setup repair
     - -139.0
     - \-
     - \-
     - \-
     - \-
     - 47.9% at global placement (226 x 235 um)
   * - ``slice-cts-1``
     - 5fd706a
     - clock tree, hold repair
     - -281.7
     - -0.72
     - -42.9 SS, -26 FF
     - \-
     - \-
     - about 13,000 hold buffers
   * - ``slice-groute-1``
     - 5fd706a
     - global route
     - -297.1
     - \-
     - \-
     - 0
     - \-
     - 24.7% of routing resources
   * - ``top-place-2``
     - ce80761
     - detailed placement, setup repair
     - -182.9 (-589.5 with test ports free)
     - \-
     - \-
     - \-
     - \-
     - die 590 x 486 um
   * - ``top-groute-2``
     - ce80761
     - global route from placement
     - \-
     - \-
     - \-
     - 0
     - \-
     - 4,193 nets cross mid-height, M5 31%, M7 18%
   * - ``top-groute-3``
     - ce80761
     - global route from the clock tree
     - \-
     - \-
     - \-
     - 2 at u_slice2's corner, 0 with M4-M5 at 0.20
     - \-
     - \-
   * - ``top-droute-1``
     - ce80761
     - detailed route, stopped at 20%
     - \-
     - \-
     - \-
     - \-
     - 9,456
     - 18.7 GB
   * - ``slice-place-4``
     - fd17018
     - detailed placement, setup repair
     - -2.6
     - -0.005
     - -7.1 SS
     - \-
     - \-
     - 87,402 cells, 24,291 um2, 47%
   * - ``slice-cts-2``
     - fd17018
     - clock tree, hold repair
     - -249.2
     - -51.1
     - -45.1 SS, -37.6 FF
     - \-
     - \-
     - 13,421 hold buffers, 50%
   * - ``slice-groute-2``
     - fd17018
     - global route
     - -290.2
     - -112.5
     - -52.3 SS, -41.3 FF
     - 0
     - \-
     - 24.2% of routing resources
   * - ``slice-droute-1``
     - fd17018
     - detailed route, stopped at 90% of the first pass
     - \-
     - \-
     - \-
     - \-
     - 25,260
     - 33 GB with 8 threads
   * - ``slice-place-5``
     - 6162b3d
     - detailed placement, setup repair
     - 0.0
     - 0.0
     - -7.1 SS
     - \-
     - \-
     - 87,263 cells, 24,278 um2, 47%
   * - ``slice-cts-3``
     - 886c843
     - clock tree, hold repair with delay cells
     - -178.1
     - -50.2
     - -2.2 SS, -25.3 FF
     - \-
     - \-
     - 12,786 hold buffers, 26,235 um2, 50%
   * - ``slice-groute-3``
     - 886c843
     - global route
     - -203.7
     - -114.0
     - -24.8 SS, -42.7 FF
     - 0
     - \-
     - \-
   * - ``slice-droute-2``
     - 886c843
     - detailed route, stopped in its third pass
     - \-
     - \-
     - \-
     - \-
     - 40,735 after the first pass, 7,145 after the second
     - 33 GB with 6 threads
   * - ``top-place-3``
     - 518c2ea
     - detailed placement, setup repair, partition views from its clock tree
     - -26.5 with test ports held and scan inputs free of the cycle (-229.0 with them at half a period)
     - \-
     - \-
     - \-
     - \-
     - 52,683 cells
   * - ``top-cts-2``
     - 518c2ea
     - clock tree, setup repair skipped, hold repair
     - -213.3 with test ports held (-377.4 free)
     - \-
     - 16.7 SS, 6.7 FF
     - \-
     - \-
     - \-
   * - ``top-groute-4``
     - 518c2ea
     - global route, M2 0.55 and M3 0.4
     - \-
     - \-
     - \-
     - 15
     - \-
     - \-
   * - ``top-groute-5``
     - 518c2ea
     - global route, M2 0.4 and M3 0.3
     - \-
     - \-
     - \-
     - 1 on M5
     - \-
     - \-
   * - ``top-place-4``
     - 7c4c25d
     - detailed placement, setup repair
     - -6.6
     - -0.026
     - -25.6 SS
     - \-
     - \-
     - 52,615 cells, SLVT 2.5%
   * - ``top-cts-3``
     - 7c4c25d
     - clock tree, setup repair in the top's step, hold repair
     - -85.5
     - -0.9
     - 11.0 SS, 7.2 FF
     - \-
     - \-
     - 727 hold buffers
   * - ``top-groute-6``
     - 7c4c25d
     - global route, M2 0.4, M3 0.3, M4 and M5 0.15
     - \-
     - \-
     - \-
     - 5 (writeback crossbar at mid-height)
     - \-
     - \-
   * - ``top-groute-7``
     - 7c4c25d
     - global route, M2 and M3 0.25, M4 and M5 0.15
     - \-
     - \-
     - \-
     - 2 (writeback crossbar)
     - \-
     - \-
   * - ``slice-groute-4``
     - 518c2ea
     - global route from slice-cts-3, M2 0.55 and M3 0.4
     - -201.8
     - -114.2
     - -20.1 SS, -38.0 FF
     - 0
     - \-
     - M2 demand 228,925 (344,974 in slice-groute-3)
   * - ``slice-droute-3``
     - 518c2ea
     - detailed route, 11 threads
     - \-
     - \-
     - \-
     - \-
     - 0 after five passes (30,882 after the first)
     - 40.4 GB peak, 2 h 52 min
   * - ``slice-final-1``
     - 2bb5020
     - fill, extraction, GDS and views
     - -186.7
     - -62.2
     - -11.8 SS, -24.9 TT, -34.7 FF
     - \-
     - \-
     - 51.8% utilization, 94,868 cells, SLVT 1.0%
   * - ``slice-signoff-1``
     - 2bb5020
     - ``signoff run`` on the routed partition
     - -189.6 (1,845 endpoints)
     - -62.2
     - -29.3 FF (114 endpoints)
     - \-
     - see slice_route.rst
     - \-
   * - ``slice-place-6``
     - b77360d
     - detailed placement, setup repair, buffers on every port (8 threads)
     - -12.0
     - -0.806
     - 12.2 SS
     - \-
     - \-
     - 90,254 cells, SLVT 1.1%, 1,771 port buffers
   * - ``slice-cts-4``
     - b77360d
     - clock tree, setup repair always, hold repair with a 40 ps input margin, slew repair
     - -47.0
     - -12.8
     - 13.7 SS, -5.5 FF
     - \-
     - \-
     - 1,886 hold buffers; worst u_slots/u_job_gate enable
   * - ``slice-groute-5``
     - b77360d
     - global route, M2 0.55, M3 0.4, a quarter above
     - \-
     - \-
     - \-
     - 5,223 (M2 1,497, M4 2,112, M6 892), all in the east pin strip
     - \-
     - \-
   * - ``slice-cts-5``
     - 0614727
     - clock tree, port buffers only where a port meets logic
     - -45.2
     - -11.1
     - 14.0 SS, -5.9 FF
     - \-
     - \-
     - 4,266 hold buffers, 228 port buffers
   * - ``slice-groute-6``
     - 0614727
     - global route, same layers as slice-groute-5
     - \-
     - \-
     - \-
     - 1,642 (M4 793, M2 460, M6 305), east pin strip
     - \-
     - \-
   * - ``slice-groute-7``
     - 0614727
     - global route, M4 to M6 0.15
     - \-
     - \-
     - \-
     - 484 (M4 219, M2 149, M6 103)
     - \-
     - \-
   * - ``slice-groute-8``
     - 0614727
     - global route, M4 to M6 0.10, M2 0.5, 20 rounds
     - \-
     - \-
     - \-
     - 75 (M4 32, M2 19, M6 19)
     - \-
     - \-
   * - ``slice-groute-9``
     - 40723bb
     - global route, M4 to M6 0.05, M2 0.45
     - \-
     - \-
     - \-
     - 33, in one gcell column at x 217 um, y 159 to 172 um
     - \-
     - \-
   * - ``top-place-5``
     - 0ca30bc
     - detailed placement at a target density of 0.30, partition views from slice-cts-4
     - -22.8
     - -0.023
     - 11.8 SS
     - \-
     - \-
     - 51,456 cells, SLVT 1.5%
   * - ``top-cts-5``
     - ef1b40a
     - clock tree, setup repair in the shared stage, hold repair, 17 port buffers
     - -116.5
     - -5.1
     - 8.5 SS, 3.2 FF
     - \-
     - \-
     - 3,975 hold buffers; top registers at about 873 ps
   * - ``top-groute-8``
     - ef1b40a
     - global route, M2 and M3 0.25, M4 and M5 0.15, M6 and M7 0.05
     - -129.7
     - -35.1
     - 8.6 SS, -2.9 FF
     - 0
     - \-
     - 25.4% of resources, 3,967 nets cross mid-height
   * - ``slice-groute-10``
     - ef1b40a
     - global route, as slice-groute-9, up to 40 overflows left to the detailed router
     - -114.2
     - -52.1
     - 11.3 SS, -6.0 FF
     - 33
     - \-
     - worst: receive port through two HB4 delay cells
   * - ``slice-droute-4``
     - ef1b40a
     - detailed route, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 0 after 12 passes (27,020 after the first)
     - 41.5 GB peak, 1 h 32 min
   * - ``slice-final-2``
     - ef1b40a
     - fill, extraction, GDS and views
     - -99.8
     - -30.6
     - 9.8 SS, -1.7 TT, -11.6 FF
     - \-
     - \-
     - 52.5% utilization, 97,177 cells, SLVT 1.8%
   * - ``slice-signoff-2``
     - ef1b40a
     - ``signoff run`` on the routed partition, 22 checks pass
     - -107.1 (1,652 endpoints)
     - -33.9
     - -1.7 TT, -11.6 FF (24 endpoints)
     - \-
     - 3 of 3 deck runs clean
     - IR 0.53% VDD, 0.56% VSS; 20 slew pins
   * - ``slice-eco-1``
     - 2449be4
     - ECO repairs, incremental detailed route stopped at 30% of its first pass
     - -18.6 (estimate)
     - \-
     - 5 ps margin met (estimate)
     - \-
     - 1,485,673 at 30%, 45 GB
     - 693 resized, 98 hold buffers
   * - ``slice-eco-2``
     - bb118bc
     - ECO repairs, every net routed again; stopped at 40% of the first pass
     - -18.6 (estimate)
     - \-
     - 5 ps margin met (estimate)
     - \-
     - 27,193 at 40%, 43 GB
     - 653 resized, 98 hold buffers
   * - ``top-place-6``
     - 2449be4
     - placement on the routed partition's views
     - -18.2
     - \-
     - \-
     - \-
     - \-
     - 51,148 cells, SLVT 1.9%
   * - ``top-cts-6``
     - 2449be4
     - clock tree, repairs
     - -115.1
     - -6.6
     - 11.7 SS, 8.6 FF
     - \-
     - \-
     - \-
   * - ``top-groute-9``
     - 2449be4
     - global route
     - -144.3
     - -38.0
     - 10.6 SS, -3.4 FF
     - 0
     - \-
     - \-
   * - ``top-droute-2``
     - 2449be4
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - 0 after 8 passes (20,032 after the first)
     - 31.6 GB peak, 58 min
   * - ``top-final-1``
     - aaa5e54
     - fill, extraction, GDS (final stage run again to rename 56 nets)
     - -163.5
     - -67.1
     - -10.8 SS, -5.6 TT, -12.6 FF
     - \-
     - \-
     - utilization 83.5%, SLVT 4.9%
   * - ``slice-signoff-3``
     - aaa5e54
     - ``signoff run --record`` on the layout of ef1b40a, 23 checks pass
     - -107.1 (1,652 endpoints)
     - -33.9
     - -1.7 TT, -11.6 FF (24 endpoints)
     - \-
     - 3 of 3 deck runs clean
     - IR 0.53% VDD, 0.56% VSS; 20 slew pins
   * - ``outline-1``
     - af83758, with the outline figure that the commit of this row adds
     - ``scripts/measure_layout.tcl`` on the final databases of ``slice-final-2`` and ``top-final-1``
     - \-
     - \-
     - \-
     - \-
     - \-
     - die 226.0 x 235.0 um, core 50,682 um2 (partition); die 590.0 x 486.0 um, core 262,059 um2 (top)
   * - ``slice-eco-3``
     - af83758
     - ECO repairs on the routed database of ef1b40a, saved with new guides
     - -99.8 before repair
     - -30.6 before repair
     - 9.8 SS, -1.7 TT, -11.6 FF before repair
     - \-
     - \-
     - 735 cells new, resized or moved; 98 hold buffers; 7 min, 5.8 GB
   * - ``slice-eco-route-1``
     - af83758
     - detailed route of every signal net from the ECO's guides
     - -255.3
     - -1.0
     - 10.6 SS
     - \-
     - 0 after 10 passes (35,426 after the first)
     - 1 h 46 min, 44.0 GB peak
   * - ``slice-final-3``
     - af83758
     - fill, extraction, GDS and views from the ECO's route
     - -250.1
     - -0.9
     - 1.3 SS, -4.8 TT, -8.6 FF
     - \-
     - \-
     - \-
   * - ``slice-signoff-4``
     - af83758
     - ``signoff run --record`` on the layout of af83758, unfinished at 17:40 (ir, clocks, routing and 9 other checks had not reported)
     - -257.7 (152 endpoints)
     - -1.2
     - met TT, -4.4 FF (1 endpoint)
     - \-
     - see the record
     - 10 slew pins, 1 capacitance pin
   * - ``slice-synth-3``
     - 04cc30a
     - synthesis, state encodings kept (-nofsm), slot rings packed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 78,835 cells, 22,559 um2 with macros
   * - ``slice-place-7``
     - 04cc30a
     - global placement, scan stitching and detailed placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 88,806 cells, SLVT 0.9%, four chains of 4,542 or 4,543 flops
   * - ``slice-cts-6``
     - 04cc30a
     - clock tree and repairs
     - -27.1
     - -2.8
     - 14.2 SS, -16.7 FF
     - \-
     - \-
     - before repair -214.3 ps, -48.9 ns
   * - ``slice-groute-11``
     - 04cc30a
     - global route
     - -70.1
     - -10.7
     - 10.4 SS, -9.9 FF
     - 22
     - \-
     - 13 min, 3.7 GB
   * - ``slice-droute-5``
     - 04cc30a
     - detailed route with ``-droute_end_iter 1``, stopped in the first optimization pass
     - \-
     - \-
     - \-
     - \-
     - 35,909 at 10% of the first optimization pass
     - the initial pass took 30 min
   * - ``slice-droute-6``
     - 04f4bba
     - detailed route, initial pass only (``-droute_end_iter 0``), 12 threads
     - \-
     - \-
     - \-
     - \-
     - 30,466 (the ECO's route replaces it)
     - 26 min, 38.5 GB peak
   * - ``slice-eco-4``
     - 34f32a0
     - ECO repairs on the extracted route of slice-droute-6, saved with new guides
     - -88.6 before repair, -43.7 after (estimate)
     - -5.7 before repair, -0.54 after (estimate)
     - 9.2 SS, 2.1 TT, -7.2 FF before repair
     - \-
     - \-
     - 96 delay cells swapped (65 to BUFx4), 2,543 hold buffers, 2,912 cells new, resized or moved, 5,714 nets; 15 min, 5.7 GB
   * - ``slice-eco-route-2``
     - 34f32a0
     - detailed route of every signal net after slice-eco-4, 12 threads, stopped in its tenth optimization pass
     - \-
     - \-
     - \-
     - \-
     - 36,606 after the initial pass, 4,293 after the ninth optimization pass, not converging
     - 2 h 55 min, 41.9 GB peak
   * - ``slice-eco-5``
     - 32b03f0
     - as slice-eco-4 with a 10 ps hold margin, not yet routed
     - -88.6 before repair, -43.7 after (estimate)
     - -5.7 before repair, -0.54 after (estimate)
     - 9.2 SS, 2.1 TT, -7.2 FF before repair
     - \-
     - \-
     - 96 delay cells swapped, 463 hold buffers, 832 cells new, resized or moved, 1,664 nets; 8 min, 5.6 GB
   * - ``slice-eco-route-3``
     - 32b03f0
     - detailed route of every signal net after slice-eco-5, 12 threads
     - -38.5
     - -3.9
     - 4.6 SS
     - \-
     - 0 after seven passes (36,050 after the initial pass)
     - 1 h 41 min, 42.6 GB peak; 13 slew pins and one capacitance pin at SS
   * - ``slice-final-4``
     - 32b03f0
     - fill, extraction, GDS and views from slice-eco-route-3
     - -37.8
     - -4.1
     - 4.6 SS, -0.6 TT, -4.2 FF (one endpoint)
     - \-
     - \-
     - 52.8% utilization (target 52%), 98,824 cells, SLVT 2.2% (``scripts/measure_layout.tcl``)
   * - ``top-groute-10``
     - 5456adb
     - global route on the partition's clock-tree views of 04cc30a, new grid, old clock steps, 4 threads
     - -159.7 (estimate)
     - -89.9 (estimate)
     - -4.2 SS, -15.4 FF
     - 0
     - \-
     - 16 slew pins over the limit at SS
   * - ``top-groute-12``
     - 1468927
     - as top-groute-10, clk_axi balanced and grouped, tie cells per slice pin, port buffers at their pins, electrical repair before the route
     - -153.2 (estimate)
     - -46.7 (estimate)
     - -8.8 SS, -18.2 FF
     - 0
     - \-
     - 2 slew pins over the limit at SS, clk_axi clock-pin slew 11.6 ps at TT
   * - ``top-groute-14``
     - 1468927 with a 120 ps clk_axi lead
     - as top-groute-12, clk_axi clocked 120 ps ahead of the clk flops that it meets
     - -80.0 (estimate)
     - -15.4 (estimate)
     - -9.2 SS, -13.3 FF
     - 0
     - \-
     - slice clock pins 48.5 ps apart at the clock stage
   * - ``top-groute-15``
     - 1468927 with a 120 ps lead and the slice pins balanced a buffer at a time
     - as top-groute-14, slice clock delay chains grown one buffer at a time
     - -77.2 (estimate)
     - -23.1 (estimate)
     - 0.0 SS, -18.4 FF
     - 0
     - \-
     - slice clock pins 8.7 ps apart at the clock stage; register file worst -73.9 ps
   * - ``top-groute-16``
     - cee7510
     - as top-groute-15 with a 160 ps clk_axi lead
     - -82.7 (estimate)
     - -4.6 (estimate)
     - -9.3 SS, -18.4 FF
     - 0
     - \-
     - register file worst -40.9 ps at 101 endpoints; 2 slew pins in the clk_axi tree
   * - ``top-groute-17``
     - 691fc89
     - as top-groute-16, clock buffers every 60 um on the clk_axi tree's long wires
     - -79.1 (estimate)
     - -4.7 (estimate)
     - -0.3 SS, -18.5 FF
     - 0
     - \-
     - no slew or capacitance pin over the limit
   * - ``slice-signoff-5``
     - 32b03f0
     - ``signoff run --record`` on the layout of slice-final-4
     - -34.1 (296 endpoints)
     - -5.28
     - -0.6 TT, -4.2 FF (1 endpoint)
     - \-
     - passed
     - 13 slew pins, 1 capacitance pin; IR 0.51% VDD, 0.57% VSS; rtl: 2 registers differ
   * - ``top-cts-18``
     - 024b14d
     - clock tree and repairs on the partition's routed views of 32b03f0
     - -87.6
     - -10.6
     - 12.4 SS, 2.4 FF
     - \-
     - \-
     - 2,646 hold buffers; slice clock pins 419.4 to 430.0 ps; clk_axi 160 ps ahead, 17 long-wire buffers
   * - ``top-groute-18``
     - 024b14d
     - global route after top-cts-18, 4 threads
     - -118.6
     - -41.3
     - -40.2 SS, -36.3 FF
     - 0
     - \-
     - 1,251 buffers from the electrical repair; 77% utilization
   * - ``top-droute-3``
     - 024b14d
     - detailed route after top-groute-18, 12 threads (two earlier tries were ended by the kernel's out-of-memory killer beside the partition's sign-off run)
     - \-
     - \-
     - \-
     - \-
     - 0 after five passes (20,759 after the initial pass)
     - 50.6 min, 31.4 GB peak
   * - ``top-final-2``
     - 024b14d
     - fill, extraction and GDS from top-droute-3
     - -147.6
     - -63.6
     - -50.0 SS, -45.4 TT, -43.2 FF
     - \-
     - \-
     - 77% utilization; 3 slew pins over the limit at SS
   * - ``top-signoff-2``
     - 024b14d
     - ``signoff run --record`` on the layout of top-final-2
     - -147.6 (1,605 endpoints)
     - -63.5
     - -50.0 SS, -45.4 TT, -43.2 FF (42 endpoints)
     - \-
     - passed
     - 3 slew pins; port skew 103.4 ps on clk; IR 6.52% VDD, 5.94% VSS
   * - ``top-signoff-3``
     - 024b14d with the shift SDC's reset arrivals
     - ``signoff run --only slack,sdc`` on the layout of top-final-2
     - -147.6
     - -63.5
     - as top-signoff-2
     - \-
     - \-
     - shift-mode setup met (-2.70 ns on rst_n in top-signoff-2)
   * - ``flat-2``
     - 024b14d
     - ``make flat-timing`` on the final databases of both levels
     - -154.4
     - -114.7
     - -43.2 FF (the top's own flops), -5.2 FF into u_slice2
     - \-
     - \-
     - all four slices in place, extracted parasitics
   * - ``top-cts-19``
     - 8c484f1
     - clock tree and repairs on the partition's routed views of 32b03f0, each clock gate's branch delayed to the ungated registers' mean
     - -107.1
     - -28.0
     - 13.6 SS, 4.5 FF
     - \-
     - \-
     - 18 of 85 gates delayed by 27 buffers; estimated clk spread 758.5 to 847.7 ps at SS against 646.6 to 844.3 ps in top-cts-18
   * - ``top-groute-19``
     - 8c484f1
     - global route after top-cts-19, 4 threads
     - -118.6
     - -41.4
     - -26.6 SS, -28.4 FF
     - 0
     - \-
     - worst setup the AXI slave's write into the register file, as in top-groute-18
   * - ``top-cts-20``
     - 8c484f1 with the tree builder's delay buffers taken out (not kept)
     - as top-cts-19, the builder's 98 delay buffers taken out and the branches balanced again
     - -335.8
     - -41.7
     - 16.5 SS, 8.3 FF
     - \-
     - \-
     - 298 gate delay buffers; u_slice1, hung near the root, came 240 ps late behind the port's 10-buffer chain
   * - ``top-groute-20``
     - as top-cts-20
     - global route after top-cts-20
     - -293.2
     - -75.2
     - 8.3 SS, -30.2 FF
     - 0
     - \-
     - not kept
   * - ``top-cts-21``
     - as top-cts-20 with every slice on a spur from the port (not kept)
     - as top-cts-20
     - -139.1
     - -5.2
     - 11.3 SS, 8.4 FF
     - \-
     - \-
     - slice pins 421.5 to 436.3 ps; the 457 um spur to u_slice2 sets the top registers at 754.8 ps
   * - ``top-groute-21``
     - as top-cts-21
     - global route after top-cts-21
     - -148.6
     - -17.7
     - -3.5 SS, -34.5 FF
     - 0
     - \-
     - not kept: worse WNS and FF hold than top-groute-19 (136 ps between two response crossbar gates at FF)
   * - ``slice-synth-4``
     - 3d34dad
     - synthesis, the sequencer's constant bits outside its register, the chunk buffer's rings in one process each
     - \-
     - \-
     - \-
     - \-
     - \-
     - 78,852 cells, 22,548 um2 with macros
   * - ``slice-place-8``
     - 3d34dad
     - global placement, scan stitching and detailed placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 88,629 cells, SLVT 1.0%, four chains of 4,542 or 4,543 flops
   * - ``slice-cts-7``
     - 3d34dad
     - clock tree and repairs
     - -45.7
     - -13.2
     - 10.0 SS, -2.3 FF
     - \-
     - \-
     - 2,390 hold buffers
   * - ``slice-groute-12``
     - 3d34dad
     - global route, 4 input port buffers moved to their pins, electrical repair with the top's margins
     - -154.5
     - -59.8
     - 9.9 SS, -6.9 FF
     - 2
     - \-
     - 394 cells resized and 278 buffers on 135 nets by the repair; worst setup the receive ports' chained delay cells; 11 min, 4.0 GB
   * - ``slice-droute-7``
     - 3d34dad
     - detailed route, initial pass only, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 31,223 (the ECO's route replaces it)
     - 21 min, 38.8 GB peak
   * - ``slice-eco-6``
     - a24277b
     - ECO repairs on the extracted route of slice-droute-7
     - -190.8 before repair
     - -25.2 before repair
     - 12.6 SS, 2.5 TT, -9.0 FF before repair
     - \-
     - \-
     - stopped in setup repair (RSZ-0074, a global route to 1 of 3 pins)
   * - ``slice-eco-7``
     - 0ce8386
     - as slice-eco-6, setup repair by resizing and threshold voltage only
     - -190.8 before repair, -12.3 after (estimate)
     - -25.2 before repair
     - 12.6 SS, 2.5 TT, -9.0 FF before repair
     - \-
     - \-
     - 57 delay cells swapped, 647 cells resized, 358 hold buffers, 24 buffers from the second slew repair; 1,262 cells new, resized or moved, 2,764 nets; 9 min, 5.8 GB
   * - ``slice-eco-route-4``
     - 0ce8386
     - detailed route of every signal net after slice-eco-7, 12 threads
     - -17.3
     - -0.4
     - 10.5 SS
     - \-
     - 156 after fifteen passes (38,523 after the initial pass), all within x 200 to 240 um and y 160 to 180 um
     - 2 h 19 min, 43.9 GB peak
   * - ``slice-route-repair-1``
     - 2d5cabf
     - route repair on slice-eco-route-4: the 86 signal nets named in its 156 violations lose their wires and the router runs again, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 2,841 after the initial pass, 2,490 at 60% of the first optimization pass, stopped
     - 44 min, 37 GB; not kept, the final stage reads slice-eco-route-4
   * - ``slice-final-5``
     - 01601bd
     - fill, extraction, GDS and views from slice-eco-route-4
     - -17.3
     - -0.4
     - 10.5 SS, 0.4 TT, -6.9 FF (one endpoint)
     - \-
     - 156 left from slice-eco-route-4
     - 52.8% utilization (target 52%), 98,841 cells, SLVT 2.3%; clk 351.8 to 453.9 ps at SS (``scripts/measure_clocks.tcl``, 63b410f)
   * - ``top-cts-22``
     - 63b410f
     - clock tree and repairs on the partition's routed views of slice-final-5, 4 threads
     - -128.1
     - -5.0
     - 8.5 SS, 8.1 FF
     - \-
     - \-
     - 17 of 85 gates delayed by 23 buffers; slice pins 495.0 to 509.5 ps, top registers 804.1 ps; 3,456 hold buffers
   * - ``top-groute-22``
     - 63b410f
     - global route after top-cts-22, 4 threads
     - -112.0
     - -10.7
     - -11.2 SS, -14.0 FF
     - 0
     - \-
     - worst setup verdict_ready into the collector; 1,168 buffers from the electrical repair; 77% utilization
   * - ``slice-signoff-6``
     - 63b410f
     - ``signoff run --record`` on the layout of slice-final-5
     - -17.3 (110 endpoints)
     - -0.49
     - -6.9 FF (1 endpoint)
     - \-
     - failed: 26 markers, 17 shorts, 156 router violations in one spot
     - 20 checks pass, rtl, ir (0.27%, 0.35%) and electrical among them; clocks: port skew 55.0 ps, 5 slew pins at TT
   * - ``slice-cts-8``
     - f9a2968
     - clock stage with three crowded branches split and a 25 ps input hold margin, on slice-place-8
     - -46.1
     - -11.4
     - 10.0 SS, 6.9 FF
     - \-
     - \-
     - 12,983 hold cells in the database (13,398 in slice-cts-7); 626 in the 10 x 21 um window of the unfinished route (747); 17 min
   * - ``slice-groute-13``
     - f9a2968
     - global route after slice-cts-8
     - -81.3
     - -45.9
     - -21.8 SS, -21.0 FF
     - 0
     - \-
     - 5 input port buffers moved, 393 cells resized and 273 buffers on 133 nets by the repair; 3 min, 3.9 GB
   * - ``slice-droute-8``
     - f9a2968
     - detailed route, initial pass only, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 31,626 (the ECO's route replaces it)
     - 25 min, 39.1 GB peak
   * - ``slice-eco-8``
     - f9a2968
     - ECO repairs on the extracted route of slice-droute-8
     - -71.2 before repair, 0.03 after (estimate)
     - -22.8 before repair
     - -8.9 SS, -10.1 TT, -15.0 FF before repair
     - \-
     - \-
     - 21 delay cells swapped, 722 cells resized, 263 hold buffers, 22 buffers from the second slew repair; 1,326 cells new, resized or moved, 2,972 nets; 9 min, 5.8 GB
   * - ``top-eco-trial-1``
     - 39b54a7 (scratch)
     - ECO repairs on the routed top of 024b14d (partition views of 32b03f0), 4 threads; its route not run
     - -147.6 before repair, -111.3 after (estimate, 28 endpoints)
     - -21.7 before repair
     - -50.0 SS, -64.9 TT, -76.0 FF before repair; 10.0 after (estimate)
     - \-
     - \-
     - 684 cells resized, 650 hold buffers, 20 slew buffers; 1,264 cells new, resized or moved; 5 min, 4.5 GB
   * - ``slice-eco-route-5``
     - f9a2968
     - detailed route of every signal net after slice-eco-8, 12 threads
     - -25.6
     - -0.7
     - 6.6 SS
     - \-
     - 0 after seven passes (37,223 after the initial pass)
     - 1 h 42 min, 43.3 GB peak
   * - ``slice-final-6``
     - f9a2968
     - fill, extraction, GDS and views from slice-eco-route-5
     - -6.9
     - -0.0
     - 6.6 SS, -2.9 TT, -9.8 FF
     - \-
     - 0
     - 52.7% utilization (target 52%), 98,489 cells, SLVT 2.4%; clk 353.7 to 433.1 ps at SS (skew 79.3 ps), 207.1 to 254.3 ps at FF (47.2 ps), ``scripts/measure_clocks.tcl``; 4 min
   * - ``top-cts-23``
     - 104de90
     - clock stage on the partition views of slice-final-6, one crowded branch split, 4 threads
     - -65.2
     - -3.4
     - 20.5 SS, 6.0 FF
     - \-
     - \-
     - 25 of 85 gates delayed by 43 buffers; slice pins 483.3 to 493.1 ps, top registers 794.4 ps; 3,275 hold cells in the database; 11 min
   * - ``top-groute-23``
     - 104de90
     - global route after top-cts-23, 4 threads
     - -70.8
     - -2.4
     - -56.1 SS, -36.2 FF
     - 0
     - \-
     - 1,167 buffers on 974 nets and 319 cells resized by the electrical repair; 2 min
   * - ``top-droute-4``
     - 104de90
     - detailed route, initial pass only, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 20,862 (the ECO's route replaces it)
     - 14 min, 28.5 GB peak
   * - ``top-eco-1``
     - 104de90
     - ECO repairs on the extracted route of top-droute-4, 12 threads
     - -82.6 before repair, -23.1 after (estimate, 4 endpoints)
     - -4.6 before repair
     - -40.8 SS, -31.5 TT, -26.7 FF before repair; 10.0 after (estimate)
     - \-
     - \-
     - 261 cells resized, 187 hold buffers, 17 slew buffers; 442 cells new, resized or moved, 930 nets; worst u_slice0/req_tx_ready; 3 min, 4.6 GB
   * - ``top-eco-route-1``
     - 104de90
     - detailed route of every signal net after top-eco-1, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 20,961 after the initial pass, 7,832 at 80% of the first optimization pass
     - killed by the kernel for memory at 26 min (32.5 GB, beside slice-signoff-7); run again
   * - ``top-eco-route-2``
     - 104de90
     - as top-eco-route-1, run again
     - \-
     - \-
     - \-
     - \-
     - 14,219 at 80% of the first optimization pass
     - killed by the kernel for memory at 9.5 min (26.5 GB, beside the last checks of slice-signoff-7); run again
   * - ``top-eco-route-3``
     - 104de90
     - as top-eco-route-1, run again beside a CI dry run
     - \-
     - \-
     - \-
     - \-
     - 20,961 after the initial pass, 4,080 after the first optimization pass (38 min in)
     - not finished when the records were written; its result is not recorded
   * - ``slice-signoff-7``
     - 104de90
     - ``signoff run --record`` on the layout of slice-final-6
     - -0.6 (1 endpoint); -4.1 at 13 outputs
     - -0.02
     - -9.8 FF, -2.9 TT (1 endpoint)
     - \-
     - clean: no marker, short, open or router violation
     - 22 checks pass; drc, lvs, routing and clocks failed only on stale pending rows (removed); port skew 35.5 ps; IR 0.25%, 0.34%; 80.2 mW (estimate)
   * - ``top-eco-route-4``
     - c2374e0
     - ECO route of ``top-eco-1`` (every signal net from the ECO's guides), alone on the machine
     - -30.9
     - -0.1
     - -14.3
     - \-
     - 20,961 after the initial pass, then 4,080, 3,407, 151, 28, 6, 6 and 0 (55 min, 32.3 GB)
     - \-
   * - ``top-final-2``
     - c2374e0
     - fill, netlist, SPEF and SDC of ``top-eco-route-4``
     - -30.9
     - -0.1
     - -14.3 SS, -13.1 TT, -14.3 FF
     - \-
     - \-
     - \-
   * - ``top-signoff-4``
     - c2374e0
     - ``signoff run -j 8 --record`` on ``top-final-2`` (partition of ``slice-final-6``)
     - -30.9 (15 endpoints)
     - -0.11
     - -14.3 SS, -13.1 TT, -14.3 FF (1 endpoint)
     - \-
     - clean: drc, lvs and routing pass
     - 24 checks pass; open: slack, clocks (port skew 63.9 ps at 1 register), electrical (1 pin), ir (6.53%), levels; 335.2 mW (estimate)
   * - ``slice-vt-trial-1`` to ``-4``
     - c2374e0 and the uncommitted stage
     - threshold voltage ECO on ``slice-eco-route-5``, trials of the stage before its commit
     - -6.9 before, +5.5 after
     - 0.0
     - -9.8 FF before, +3.1 FF after
     - \-
     - the global router's incremental end and the resizer destroyed the wires of 67 and 42 swapped nets; the resizer also swapped 7 HB4xp67 cells for BUFx4, whose pins differ
     - none kept: the stage now chooses in one session and swaps in another, flavours of one cell only
   * - ``slice-vt-swap-1``
     - 1208a25
     - threshold voltage ECO on ``slice-eco-route-5``
     - +5.5
     - 0.0
     - 19.6 SS, 13.8 TT, 3.1 FF
     - \-
     - every wire kept
     - 26 cells change flavour: 20 for setup (7 HB4xp67 R to L, 13 flops L to SLVT), 6 for hold (5 flops L to RVT, one leaf clock buffer L to RVT)
   * - ``slice-final-7``
     - 1208a25
     - fill, netlist, SPEF, SDC, GDS and views of ``slice-vt-swap-1``
     - +5.5
     - 0.0
     - 19.6 SS, 13.8 TT, 3.1 FF
     - \-
     - \-
     - \-
   * - ``top-vt-trial-1``
     - 1208a25
     - threshold voltage ECO and final stage on ``top-eco-route-4``, in a scratch copy, with ``signoff run --only slack``
     - -30.9 (7 endpoints)
     - -0.04
     - 17.4 SS, 10.2 TT, 1.6 FF in the flow; met in sign-off
     - \-
     - \-
     - 30 cells change flavour (27 for setup, 3 for hold); the worst endpoint keeps -30.9 ps, all SLVT already
   * - ``slice-signoff-8``
     - 1208a25
     - ``signoff run -j 8 --record`` on ``slice-final-7``, stopped with the machine at 2,218 s
     - -0.7 (4 outputs)
     - 0.0
     - met
     - \-
     - drc, lvs and routing pass
     - every check reported by then passes but slack; the flow had read the four outputs 25 ps optimistic (SDC read before the parasitics)
   * - ``slice-eco-route-6``
     - 1d29fa2
     - rebuild from synthesis; every stage to here repeats ``slice-cts-8`` to ``slice-eco-route-5``
     - \-
     - \-
     - \-
     - \-
     - 37,223, then 7,681, 6,638, 492, 79, 39, 39 and 0 (1 h 55 min, 42.6 GB)
     - \-
   * - ``slice-vt-swap-2``
     - 48bad37 (in 1d29fa2)
     - threshold voltage ECO with the SPEF read ahead of the SDC
     - -3.2 before, +4.0 after
     - 0.0
     - -9.8 FF before, 3.1 FF after
     - \-
     - every wire kept
     - 50 swaps: 40 flops L to SL and 3 HB4xp67 R to L for setup, 6 flops and one leaf clock buffer L to R for hold
   * - ``slice-final-8``
     - 1d29fa2
     - fill, netlist, SPEF, SDC (read after the SPEF), GDS and views of ``slice-vt-swap-2``
     - +4.0
     - 0.0
     - 17.7 SS, 12.0 TT, 3.1 FF
     - \-
     - \-
     - utilization 52.7%, SLVT 2.4%
   * - ``slice-signoff-9``
     - 6258141
     - ``signoff run -j 10 --record`` on ``slice-final-8``, no pending row for the partition
     - met
     - 0.0
     - met
     - \-
     - drc, lvs and routing pass
     - SIGNOFF PASS, 27 checks (2 h 25 min); setup +4.19 ps, hold +3.06 ps, port skew 35.5 ps, IR 0.25% and 0.34%, 80.2 mW (estimate)
   * - ``top-groute-24``
     - 6258141
     - the top on the views of ``slice-final-8``, to global route
     - -127.6
     - -15.5
     - -20.8 SS, -17.4 FF
     - \-
     - overflow 0
     - clock stage ``top-cts-24``: -92.7 ps; worst path inside the distributor, 103 ps of clock spread against it
   * - ``top-ir-trial-1``
     - 6258141 and the uncommitted grid of 5ea5e18
     - OpenROAD's analyze_power_grid on the top's power grid stage alone, each slice at 80.2 mW, fed at the bump points of signoff/sat_top.toml, the kit's sheet resistances; the script was not kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - static drop on VDD (estimate, the top's own cells left out): 6.69% for the grid of top-signoff-4 (sign-off read 6.53%), 3.92% with M7 10.8 um apart, 3.12% with M7 offset onto the slices' middle lines, 2.26% (VSS 2.07%) with M8 5.4 um apart as well, 2.17% (VSS 2.00%) with M9 10.8 um apart as well, the grid of 5ea5e18
   * - ``top-early-trial-1``
     - 5ea5e18
     - the top on the partition's views from placement (the rebuild of 1d29fa2 at its placement), to the clock stage and to global route from placement
     - \-
     - \-
     - \-
     - 0 from placement; M7 14.9% used
     - \-
     - the clock stage split 13 leaves (FLW-121) and moved 10 late leaves (FLW-122), each by the stage's rule onto a net that buffers alone join to the same gate, and was stopped in its hold repair, which read -5.3 ns of hold on the placement views, not a figure of the routed partition's
   * - ``slice-final-9``
     - 11f98a4
     - the partition rebuilt from synthesis on a new machine (its RTL and flow as at 1d29fa2), ``make LEVEL=sat_slice THREADS=8 ROUTE_THREADS=12 route``
     - +4.0
     - 0.0
     - 17.7 SS, 12.0 TT, 3.1 FF
     - 0
     - 0 after the ECO route (31,626 after the initial route, 37,223, 7,681 and 492 in the ECO route's first passes)
     - every stage repeats ``slice-final-8``: 78,852 cells at synthesis, clock stage -46.1 ps, global route -81.3 ps, ECO -71.2 ps before repair with 263 hold buffers, 50 threshold voltage swaps; 3 h 9 min of stage time to the views (ECO route 1 h 42 min, 43.1 GB peak)
   * - ``slice-slack-10``
     - 11f98a4
     - ``signoff run -j 4 --only slack`` on ``slice-final-9``
     - +4.19
     - 0.0
     - +3.06
     - \-
     - \-
     - the figures of ``slice-signoff-9``; 1,228 s
   * - ``top-cts-25``
     - 5ea5e18
     - the top on the views of ``slice-final-9``, with the grid of 5ea5e18 and its first clock leaf moves, to global route; stopped in detailed route
     - -378.2 (clock stage), -386.7 (global route)
     - -26.5
     - 17.1 SS, 8.0 FF (clock stage)
     - 0
     - \-
     - 12 leaves split; one of 7 late leaves, ``clkbuf_leaf_189_clk_regs``, moved from the register tree's fourth level onto a delay buffer's net at the root's first level, so that ``u_collector`` registers were clocked about 470 ps early; the move now needs the new net to be reached no earlier than the leaf's input less its registers' lateness
   * - ``top-groute-26``
     - the clock stage of 5ea5e18 with that bound
     - the same top again from the clock stage (``top-cts-26``: -124.5 ps, hold 14.8 SS, 8.2 FF)
     - -97.0
     - -7.8
     - -22.6 SS, -24.2 FF
     - 0
     - \-
     - 12 leaves split, 4 late leaves moved; 16 of 85 gates delayed by 25 buffers; worst path ``desc_valid`` into ``u_distributor/outstanding[6]``, 110 ps of clock spread against it (``top-groute-24``: -127.6 ps)
   * - ``top-droute-5``
     - d67c3d0
     - detailed route of ``top-groute-26``, initial pass only, 12 threads
     - \-
     - \-
     - \-
     - \-
     - 20,963 (the ECO's route replaces it)
     - 16 min, 29.4 GB peak
   * - ``top-eco-2``
     - d67c3d0
     - ECO repairs on the extracted route of ``top-droute-5``
     - -83.0 before repair, -47.8 after (estimate)
     - -11.6 before repair
     - -24.1 SS, -25.8 TT, -29.9 FF before repair; 10.0 after (estimate)
     - \-
     - \-
     - 335 cells resized (281 flavour swaps), 73 pin swaps, 742 hold buffers, 34 slew buffers; 1,081 cells new, resized or moved, 2,197 nets; 4 min, 4.7 GB
   * - ``top-eco-route-5``
     - d67c3d0
     - detailed route of every signal net after ``top-eco-2``, 12 threads
     - -48.7
     - -2.5
     - 15.8 SS
     - \-
     - 0 after seven passes (21,525, 4,588, 3,313, 193, 7, 2, 2, 0)
     - 1 h 13 min, 33.3 GB peak
   * - ``top-vt-swap-1``
     - d67c3d0
     - threshold voltage ECO on ``top-eco-route-5``
     - -31.2 before, -27.5 after
     - -0.7
     - 9.7 SS, 9.5 TT, 3.7 FF after
     - \-
     - every wire kept
     - 98 swaps, all for setup; 71 setup endpoints short of the stage's margin; 13 min
   * - ``top-final-3``
     - d67c3d0
     - fill, netlist, SPEF, SDC and GDS of ``top-vt-swap-1`` on the partition of ``slice-final-9``
     - -27.5
     - -0.7
     - 9.7 SS, 9.5 TT, 3.7 FF
     - \-
     - \-
     - ``sat_top_route.png`` drawn from it
   * - ``top-signoff-5``
     - 3f9d16d
     - ``signoff run -j 10 --record signoff/sat_top.toml`` on ``top-final-3``, beside the project's own checks, with no sign-off run of the partition's own in the build folder
     - -24.8 (49 endpoints)
     - -0.52
     - met at SS, TT and FF
     - \-
     - drc, lvs and routing pass
     - SIGNOFF FAIL, 24 passed (4,510 s); ir and electrical fail only on their pending rows; open slack, clocks and levels (no run of the partition's own); power 14.4 mW and drop 0.57%, 0.37% leave the slices out
   * - ``slice-place-7``
     - fd92fee
     - detailed placement, setup repair, buffers on every port (8 threads)
     - -33.4
     - -4.731
     - -7.1 SS
     - \-
     - \-
     - 106,324 cells, SLVT 1.5%
   * - ``slice-place-8``
     - e0d0692
     - detailed placement, setup repair, buffers on every port (8 threads)
     - -32.2
     - -1.140
     - -7.1 SS
     - \-
     - \-
     - 106,330 cells, SLVT 1.9%
   * - ``slice-place-9``
     - ca702a9
     - detailed placement, setup repair twice, the second with a 5 ps margin (8 threads)
     - +5.6
     - 0.0
     - -7.1 SS
     - \-
     - \-
     - 106,357 cells, SLVT 1.9%, 52% utilization
   * - ``slice-cts-10``
     - ca702a9
     - clock tree, setup repair twice, hold repair (61 min)
     - -23.4
     - -0.8
     - -4.2 SS, -14.7 FF
     - \-
     - \-
     - 1,346 hold buffers, 56% utilization
   * - ``slice-groute-14``
     - ca702a9
     - global route
     - \-
     - \-
     - \-
     - 91, all at x 215 to 218 um, y 143 to 169 um (M4 46, M2 25, M6 17, M5 3)
     - \-
     - cells cover 90 to 110% of the rows at x 212 to 224 um, y 136 to 176 um
   * - ``slice-place-10``
     - 5987bd6
     - detailed placement after a global placement kept out of a 10 um strip along the pins
     - +5.4
     - 0.0
     - -6.4 SS
     - \-
     - \-
     - 106,757 cells, SLVT 1.5%, 52% utilization; the strip holds only taps
   * - ``slice-cts-11``
     - 5987bd6
     - clock tree, setup repair twice, hold repair (40 min)
     - -15.1
     - -1.2
     - -5.1 SS, -15.3 FF
     - \-
     - \-
     - 56% utilization
   * - ``slice-groute-15``
     - 5987bd6
     - global route (1 min 23 s, against 18 min 36 s in ``slice-groute-14``)
     - -40.7
     - -5.7
     - -34.6 SS, -30.7 FF
     - 0
     - \-
     - 30.1% of routing resources
   * - ``slice-droute-10``
     - 5987bd6
     - detailed route, initial pass, 12 threads (39 min)
     - \-
     - \-
     - \-
     - \-
     - 34,450 (the ECO route replaces it)
     - 41.9 GB peak
   * - ``slice-eco-10``
     - 5987bd6
     - ECO repairs on the extracted route of ``slice-droute-10`` (14 min)
     - -40.4 before repair, -23.8 after (estimate)
     - -5.3 before repair
     - -28.4 SS, -23.7 TT, -30.1 FF before repair
     - \-
     - \-
     - 524 cells resized (438 flavour swaps), 743 hold buffers; 1,965 cells new, resized or moved, 3,670 nets
   * - ``slice-eco-route-7``
     - 5987bd6
     - detailed route of every signal net after ``slice-eco-10``, 12 threads; not finished when recorded
     - \-
     - \-
     - \-
     - \-
     - 32,738 after the first pass, 7,460 after the second (``slice-final-9``: 37,223 and 7,681)
     - 42 GB in use
   * - ``slice-reflected-1``
     - 97bb24c (trial)
     - reflected tag ECO on the placement of 1e34d15, select through the compare
     - -296.0
     - -224.6
     - \-
     - \-
     - \-
     - 3 cells added
   * - ``slice-reflected-2``
     - 97bb24c (trial)
     - reflected tag ECO on the placement, select after the compare, copy in RVT and LVT
     - -93.3
     - -35.4
     - \-
     - \-
     - \-
     - 126 cells added
   * - ``slice-reflected-3``
     - 97bb24c (trial)
     - reflected tag ECO on the placement, copy in SLVT
     - -14.1
     - -0.066
     - \-
     - \-
     - \-
     - 126 cells added
   * - ``slice-reflected-4``
     - 61d950e
     - reflected tag ECO on the placement, copy and original compare in SLVT
     - +5.6
     - 0
     - \-
     - \-
     - \-
     - 126 cells added, 111 swapped, 0.24% (signoff frozen and goals)
   * - ``slice-reflected-5``
     - d19ea90
     - reflected tag ECO on the clock tree database of 1e34d15, propagated clocks
     - -20.2
     - -0.65
     - -27.5 FF (as before the ECO)
     - \-
     - \-
     - 126 cells added, 99 swapped, 0.19% (signoff frozen and goals)
   * - ``slice-place-11``
     - cd19a67
     - detailed placement of the frozen RTL (write buffer of four, walker groups in any order)
     - +5.6
     - 0.0
     - -4.4 SS
     - \-
     - \-
     - 108,123 cells, SLVT 2.1%, 52% utilization (53.7% by check_floorplan at global placement)
   * - ``slice-cts-12``
     - cd19a67
     - clock tree, setup repair twice, hold repair (46 min)
     - -41.8
     - -6.2
     - -17.8 SS, -20.4 FF
     - \-
     - \-
     - 1,033 hold buffers, 57% utilization; worst from the input wb_tx_ready into u_wb_tx's transmit register
   * - ``slice-groute-16``
     - cd19a67
     - global route (3 min 42 s)
     - -56.9
     - -11.6
     - -45.4 SS, -29.0 FF
     - 0
     - \-
     - 31.4% of routing resources
   * - ``slice-droute-11``
     - cd19a67
     - detailed route, initial pass, 12 threads (29 min)
     - \-
     - \-
     - \-
     - \-
     - 34,567 (the ECO route replaces it)
     - 43.1 GB peak
   * - ``slice-eco-11``
     - cd19a67
     - ECO repairs on the extracted route of ``slice-droute-11`` (17 min)
     - -65.5 before repair, -21.2 after (estimate)
     - -8.7 before repair
     - -39.6 SS, -28.5 TT, -27.2 FF before repair
     - \-
     - \-
     - 778 cells resized (594 flavour swaps), 1,608 hold buffers; 164 endpoints still failing, worst u_walker/walk_job_old[77]
   * - ``slice-eco-route-8``
     - cd19a67
     - detailed route of every signal net after ``slice-eco-11``, 12 threads (2 h 13 min)
     - -35.9
     - -1.2
     - -24.5 SS
     - \-
     - 0 after 8 passes (35,039, 7,856, 6,716, 160, 17, 7, 1, 1, 0)
     - 47.6 GB peak with a 16 GB swap file; worst u_walker/record[132] to walk_job_old[35], captured 107 ps earlier than launched
   * - ``slice-reflected-6``
     - 612bf13
     - reflected tag ECO on the clock tree database of ``slice-cts-12`` (cd19a67), propagated clocks, estimated wires
     - -54.2 (as before the ECO)
     - -6.37
     - -42.4 FF (as before the ECO)
     - \-
     - \-
     - 140 cells added, 101 swapped, 0.20% (signoff equiv, structure, frozen and goals)
   * - ``slice-reflected-7``
     - 612bf13
     - reflected tag ECO on the placement of ``slice-place-11`` (cd19a67)
     - +5.6 (as before the ECO)
     - 0
     - \-
     - \-
     - \-
     - 140 cells added, 105 swapped, 0.24% (signoff equiv, structure, frozen, goals and gatesim)
   * - ``slice-vt-swap-3``
     - cd19a67 (flow of fb14cf8)
     - threshold voltage ECO on ``slice-eco-route-8``; stopped after 1 h 52 min of its second start, with 120 swaps chosen and its setup list not done
     - -38.5 before
     - -1.6 before
     - -14.3 SS, -11.1 TT, -13.3 FF before
     - \-
     - \-
     - a path search through each guarded pin at each corner for each trial swap took about a minute an endpoint at 171 endpoints; the stage now reads the timer's pin slacks
   * - ``slice-skew-eco-1``
     - 137dc7e
     - clock skew ECO on ``slice-eco-route-8``: delay buffers on the clock pins of registers short of setup, faster hold buffers on setup paths, incremental route of the touched nets, 12 threads (73 min)
     - -25.6
     - -0.6
     - -14.2 SS, -11.0 TT, -13.2 FF
     - \-
     - 0 after five passes (1,743, 1,554, 1,557, 87, 1, 0)
     - 171 endpoints short of 5 ps; 100 BUFx2 on the clocks of 81 registers, most of them ``u_walker/walk_job_old``; 73 port registers left alone; 10 HB4xp67 made BUFx2; 48.5 GB peak with swap
   * - ``slice-vt-swap-4``
     - 137dc7e
     - threshold voltage ECO on ``slice-skew-eco-1`` (16 min, then 3 min to apply)
     - -24.8 before, -0.6 after
     - -0.5 before, -0.0 after
     - -10.2 SS, -7.8 TT, -10.7 FF after
     - \-
     - \-
     - 91 swaps, 81 for setup and 10 for hold; 4 setup and 10 hold endpoints short of their margins (5 ps, 3 ps), the hold ones at the input port registers ``req_rx_data_q``, ``wb_rx_data_q`` and ``desc_data_q``
   * - ``slice-final-10``
     - 137dc7e
     - fill, netlist, SPEF, SDC, GDS and views of ``slice-vt-swap-4``
     - -0.6
     - -0.0
     - -10.2 SS, -7.8 TT, -10.7 FF
     - \-
     - \-
     - 57% utilization in the stage's report
   * - ``slice-signoff-10``
     - 137dc7e
     - ``signoff run -j 6 --only timing`` on ``slice-final-10``
     - -0.98 (output ``rsp_tx_data[262]``), -0.46 (``u_walker/walk_job_old[62]``)
     - \-
     - -10.4 FF, -10.2 SS, -7.3 TT, ``req_rx_data[22]`` to ``req_rx_data_q[22]``; 7 endpoints at FF
     - \-
     - \-
     - electrical, parasitics, corners, exceptions, constrained, clocks and sdc pass; slack fails on the figures here; 96 min, most of it in the constraint audit at SS
   * - ``slice-last-eco-1``
     - d1bf43e
     - last timing ECO on ``slice-vt-swap-4``: 11 delay buffers ahead of data pins short of hold, 2 cells sized up on setup paths, incremental route, 12 threads (80 min)
     - +0.4 chosen, -0.9 routed (output ``rsp_tx_data[262]``)
     - -0.0
     - +11.7 SS, +10.1 TT, +2.6 FF
     - \-
     - 0 after seven passes (1,072, 932, 926, 72, 1, 1, 0)
     - 48.4 GB peak with swap; ``u_rsp_tx/_2554_`` INVx1 to INVx2 and ``u_walker/place15654`` BUFx2 to BUFx3, both SLVT; the resized inverter's new wires left its output 0.9 ps short, against 0.6 ps before
   * - ``slice-final-11``
     - d1bf43e
     - fill, netlist, SPEF, SDC, GDS and views of ``slice-last-eco-1``, SDC read after the extracted parasitics
     - +0.3
     - 0.0
     - +11.7 SS, +10.1 TT, +2.6 FF
     - \-
     - \-
     - the worst setup at the output ``rsp_tx_data[262]``

Records: `slice-synth <slice_synth.rst>`_, `slice-place <slice_place.rst>`_,
`slice-cts <slice_cts.rst>`_, `slice-route <slice_route.rst>`_, `top-place <top_place.rst>`_, `bench <bench.rst>`_,
`coverage <coverage.rst>`_, `top-route <top_route.rst>`_,
`slice-reflected <slice_reflected.rst>`_. The placed layouts are
``sat_slice_place.png`` (from ``slice-place-10``) and ``sat_top_place.png``, and the routed partition
is ``sat_slice_route.png`` (from ``slice-final-11``, the layout of cd19a67) and the routed top ``sat_top_route.png`` (from
``top-final-3``), all drawn by
``scripts/layout_picture.py`` with each unit in its own colour (``make
pictures`` draws the placed ones; the routed ones take the final DEF).
