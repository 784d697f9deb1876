Partition synthesis
===================

The first synthesis of ``sat_slice`` (``make synth LEVEL=sat_slice``,
hierarchical, ABC mapping for delay at 1066 ps with LVT and RVT cells)
gave 88,732 cells, three and a half times the estimate of 26,000 and over
the size check's 78,000 logic cells. The chunk-buffer depth was left at 16,
since the buffer is 4,400 cells and moving it within 12 to 20 changes the
total by under 2,000.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, run 1 (488f694)
     - flops, run 1
     - cells, run 2 (1f43e8c)
     - flops, run 2
   * - ``record_slots``
     - 36,760
     - 6,118
     - 26,515
     - 5,716
   * - ``record_home``
     - 26,458
     - 4,386
     - 18,654
     - 3,896
   * - ``sat_slice`` own logic
     - 9,692
     - 3,594
     - 8,814
     - 3,598
   * - ``index_unit``
     - 5,816
     - 1,586
     - 4,616
     - 1,591
   * - ``chunk_buffer``
     - 4,396
     - 1,675
     - 4,401
     - 1,675
   * - ``addr_sequencer``
     - 2,870
     - 648
     - 2,677
     - 648
   * - ``chunk_walker``
     - 2,732
     - 169
     - 2,802
     - 169
   * - total
     - 88,732
     - 18,176
     - 68,487
     - 17,293

The cause was wide multiplexers rather than storage. Each 256-bit slot
record was read through separate 10:1 selects for the walker, the
write-back and the sequencer's job, and the lock table, packet queue and
slot keys had an enable multiplexer on every flop. Run 2 reads the slots,
the packet queue and the receive queues with one-hot selects, gives the lock
table and the allocation map one write port each, and puts the packet
queue, slot keys, lock and waiter entries behind clock gates. The bench
passed all eleven runs before and after, with the same figures.

Without buffers and ties run 2 has 61,443 cells, under the size check's
78,000. It is still far over the estimate. What remains is mostly the
storage that the plan asks for: ten 256-bit slots with two read ports and a
two-source write, 72-bit slot keys for the duplicate-INIT attach, the
41-entry lock table with its waiter list, and wide receive queues and
holding registers at the ports.
