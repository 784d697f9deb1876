Godetia-SAT integration notes
=============================

The block is delivered as the top level ``sat_top`` with four placements of
the hardened partition ``sat_slice``. These notes give what chip
integration needs beyond the interface note.

Hand-off views
--------------

``make abstract LEVEL=sat_slice`` writes the partition's LEF abstract
(``build/sat_slice/sat_slice.lef``) and one Liberty view for each corner
(``sat_slice_SS.lib``, ``sat_slice_TT.lib``, ``sat_slice_FF.lib``), each in
an OpenROAD session of its own and from an SDC without a driving cell on
the clock, so that no view carries another corner's delays or the clock
port's driver. The abstract blocks M1 to M6 only, and the top routes over
the partition on M7. ``make route LEVEL=sat_slice`` builds the partition to
GDS and writes these views from the routed database, with its netlist
without physical cells, the extracted SPEF of each corner and the SDC as
read. ``make gds LEVEL=sat_top`` builds the top to GDS with the partition's
layout merged in, and writes the same netlist, SPEF and SDC views of the
top. The views are written to ``build/``, and none is committed.

Partition pins
--------------

Every pin lies on the east edge of the R0 partition on M4 and M6, between
about 124 and 232 um from the bottom, in the order of the partition port
table of the interface note with each bus in bit order. The pins are fixed
at the floorplan stage, so the abstract's pin order does not move between
runs. In the MY placements the same pins face west at the same heights.

Clocks and resets
-----------------

``clk`` and ``clk_axi`` enter on the top edge beside the verdicts.
``clk_axi`` must be ``clk`` divided by two with rising edges aligned, and
is timed together with ``clk``. Both resets may be asynchronous at the
pins, with the minimum lengths of the interface note. In scan shift every
clock runs at 10 ns with ``scan_en`` and ``test_mode`` high. The chains
invert, since the ASAP7 scan flop has only an inverted output.

Power
-----

The top's grid reaches M9, with M8 and M9 for power only. It is fed over
each bump's footprint on M9. The static IR-drop budget is 2.5% at the top
and 0.5% in each partition, per rail, with 5 mW for each SRAM macro.
