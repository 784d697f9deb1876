Line and branch coverage
========================

``make coverage`` on commit b8328f2 built the testbench with Verilator 5.046
and ``--coverage-line``, ran the twelve runs of the bench list in
``design.json`` three at a time, merged their data with
``verilator_coverage`` and counted the RTL under ``rtl/`` at each level. All
twelve runs ended in BENCH PASS, and both levels pass the 90% limit for
lines and for branches. The target took 1 min 57 s from an empty build
folder on three cores, of which the Verilator build is about 60 s and the
runs about 15 s (the longest run, ``mixed``, 8.8 s).

We count the points in this way:

* A line is reached when any reached point includes it among its
  statements.
* A branch is one arm of an if (the missing else too), one arm of a ``?:``
  or one case item.
* The four slices count as one, as do the four crossbars and the four
  holding registers. A line or arm is reached when any instance reaches it.
* Points inside a ``sat_slice`` instance belong to the partition and all
  others to the top.

::

    PASS sat_slice lines 99.0% (1404 of 1418)
    PASS sat_slice branches 97.3% (479 of 492)
    PASS sat_top lines 100.0% (407 of 407)
    PASS sat_top branches 100.0% (105 of 105)
    coverage: PASS

.. list-table::
   :header-rows: 1

   * - level
     - file
     - lines
     - branches
   * - ``sat_slice``
     - ``addr_sequencer.sv``
     - 136 of 136, 100%
     - 61 of 63, 96.8%
   * - ``sat_slice``
     - ``chunk_buffer.sv``
     - 46 of 46, 100%
     - 16 of 16, 100%
   * - ``sat_slice``
     - ``chunk_walker.sv``
     - 196 of 201, 97.5%
     - 79 of 84, 94.0%
   * - ``sat_slice``
     - ``index_unit.sv``
     - 158 of 158, 100%
     - 55 of 58, 94.8%
   * - ``sat_slice``
     - ``record_home.sv``
     - 395 of 400, 98.7%
     - 117 of 120, 97.5%
   * - ``sat_slice``
     - ``record_slots.sv``
     - 360 of 364, 98.9%
     - 115 of 115, 100%
   * - ``sat_slice``
     - ``sat_slice.sv``
     - 96 of 96, 100%
     - 30 of 30, 100%
   * - ``sat_slice``
     - ``tx_holding.sv``
     - 17 of 17, 100%
     - 6 of 6, 100%
   * - ``sat_slice``
     - all
     - 1404 of 1418, 99.0%
     - 479 of 492, 97.3%
   * - ``sat_top``
     - ``axi_slave.sv``
     - 68 of 68, 100%
     - 30 of 30, 100%
   * - ``sat_top``
     - ``distributor.sv``
     - 129 of 129, 100%
     - 22 of 22, 100%
   * - ``sat_top``
     - ``reg_file.sv``
     - 105 of 105, 100%
     - 29 of 29, 100%
   * - ``sat_top``
     - ``verdict_collector.sv``
     - 52 of 52, 100%
     - 16 of 16, 100%
   * - ``sat_top``
     - ``xbar.sv``
     - 53 of 53, 100%
     - 8 of 8, 100%
   * - ``sat_top``
     - all
     - 407 of 407, 100%
     - 105 of 105, 100%

No file is below 90%. Every unreached line and arm is in the partition
(``build/coverage/uncovered.txt`` lists them):

* ``chunk_walker``: the five case items of ``minimum_length`` (lines 90 to
  95). Verilator 5.046 never counts an arm that ends in ``return`` inside a
  function, as a small test module showed, and the length rule that
  calls it (line 311) is reached.
* ``record_home``: the three early returns of ``waiter_owner`` (lines 73 to
  78), for the same reason. Also never reached are the first arm of
  ``drain_slot`` (line 402, both write-back buffer entries valid at once)
  and the else arm at line 724 (a drain step for a waiter that is not the
  last).
* ``record_slots``: a rehome that selects a slot in ``SLOT_DEAD`` (lines
  791 to 794).
* ``addr_sequencer``: the scrub's request and grant were always answered in
  their first cycle, so the waiting arms at lines 131 and 141 are unreached.
* ``index_unit``: the answer queue never held an answer for a second cycle,
  so its second entry is unused (lines 502, 503 and 506).

Ten of the 14 unreached lines and six of the 13 unreached arms are the
function returns, so the figures without that effect would be higher.

The check was seen to fail on three bad inputs, all on b8328f2:

* ``make coverage COVERAGE_MIN=99.5`` stopped at the limit::

      MISS sat_slice lines 99.0% (1404 of 1418) below 99.5%
      MISS sat_slice branches 97.3% (479 of 492) below 99.5%
      coverage: FAIL

* A copy of ``design.json`` with ``+test=restart`` added to the bench list
  (``COVERAGE_DESIGN=...``) failed on that run, which is an open case::

      coverage run +test=restart: FAIL, exit 0
      BENCH FAIL verdict tag 2573 accept 0 reason 8, expected tag 2573 accept 1 reason 0 ...
      coverage: FAIL, a bench run did not pass

* ``COVERAGE_TIMEOUT=3`` timed out eight runs (``coverage run +test=workload:
  FAIL, timed out after 3 s``). The count script alone also stops on a
  missing file, a file with no ``rtl/`` points, a file without
  ``sat_slice`` points and an unreadable line.

Not measured: toggle and expression coverage, and the files that hold only
instances and continuous assignments (``sat_top.sv`` and the three wrappers
in ``rtl/common``), which give no line or branch points.
