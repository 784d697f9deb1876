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

Size cut for the sign-off's size check
--------------------------------------

The mends between the first freeze (3d34dad, 78,852 cells) and cd19a67
grew the partition to 96,099 cells at synthesis, and the sign-off run of
its layout (``slice-signoff-11``) failed the size check::

    FAIL  size
            fail cells: 86458 cells (at most 78000), buffers and ties aside; 52000 planned

ABC's mapping was tried first, on the RTL of cd19a67 outside the build
folder: mapping for area instead of delay, a delay target of 1600 ps, the
stock adder map instead of Kogge-Stone, and an area-only ``&nf`` script.
The first three gave 96,099 to 96,931 cells, and the last left the logic
cells where they were, only without ABC's buffers. The cut was therefore
made in the RTL, unit by unit, with every partition output unchanged in
every cycle:

- One read port where two were used in exclusive cycles with a select
  from registers: the slots' record and descriptor reads for the walker,
  the home's queue link read for the stage 2 pop and the drain.
- One-hot selects from registers in place of binary-indexed and priority
  reads: the chunk buffer's window places, the allocation map's row reads,
  the fetch and job reads, the index's issue read and the partition's fetch
  queue.
- Writes formed as an OR of loads that never coincide (slot records, keys
  and sequence numbers), and load enables of register groups turned into
  clock gates (slot fields, the home's write-back lane and follow-up, the
  index's answers, the sequencer, the fetch queue).
- Registers held inverted where a flop drives a wide read or a port, since
  the kit's flops have only an inverted output (the chunk buffer's window,
  the index's macro write data, the sequencer's update).
- Registered copies that nothing needed: the transmit holding registers'
  ``offered``, ``tx_valid_last`` and ``tx_ready_last`` became one ``live``
  flop, and the hold's lease number left the home's and sequencer's ports.

Each change that kept the register set was proven equal to the old module
with Yosys (``equiv_simple``, ``equiv_induct``) or SBY; the rest ran beside
the old module or partition in every cycle of the bench's runs and of
random traffic, with every output compared, and passed the bench. ABC's
mapping moves an unchanged module by up to about 600 cells when another
module changes, so the per-unit figures below carry that noise.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, cd19a67
     - cells, fcc2477
   * - ``record_slots``
     - 32,300
     - 28,498
   * - ``record_home``
     - 25,485
     - 20,848
   * - ``chunk_walker``
     - 9,306
     - 9,143
   * - ``chunk_buffer``
     - 9,316
     - 6,966
   * - ``index_unit``
     - 5,655
     - 5,160
   * - ``sat_slice`` own logic
     - 5,600
     - 5,157
   * - ``addr_sequencer``
     - 3,027
     - 2,509
   * - ``tx_holding``, four copies
     - 5,406
     - 3,247
   * - partition
     - 96,099
     - 81,536
   * - without buffers and ties (size check)
     - 86,458
     - 70,098
   * - registers
     - 20,276
     - 20,175

The buffers that ABC leaves grew from 9,611 to 11,426, mostly in the
slots. The bench gives the same figures before and after (``bench_cycles``
23,139, ``latency_cycles`` 18, every rate 1000). On the synthesized
netlist without wires, OpenSTA reads the home's worst inner path about
80 ps worse and the slots' and the transmit ready inputs better; placement
decides whether that holds.
