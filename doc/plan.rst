Godetia-SAT specification
=========================

Godetia-SAT tracks the SCTP associations seen by a mobile-core signaling
firewall. It is built in ASAP7 at 937.5 MHz as one top level, ``sat_top``,
around four copies of one hardened partition, ``sat_slice``. The ports,
formats, registers and resets are given in the Godetia-SAT interface note.
This note gives the units, their internal interfaces, the clocking, the
floorplan and the budgets.

Data flow
---------

A descriptor is registered at the port, hashed to its index slice and set,
given a sequence number and sent to that slice. Its chunk records follow in
beats that are broadcast to all four slices with a lane mask for each. The
index slice looks up the key, attaches the packet to one of its ten record
slots, fetches the record from its home across the spine, walks the
packet's records in order, sends the verdict to the collector and writes
the record back. The collector releases verdicts in arrival order.

Partition units
---------------

Each unit is one module. The partition top ``sat_slice`` holds the port
flops, the receive queues of the crossbar channels and the arbitration of
the shared ``wb`` transmit flop. All units run on ``clk`` and take the
partition's registered reset, active low, synchronously.

``index_unit``
   Four index macros (ways 0 to 3), the descriptor queue (eight entries,
   one ``desc_credit`` pulse per entry freed), lookups in descriptor order,
   the update queue that takes the macros ahead of lookups, the set-hazard
   bypass, the status answers and the 256-cycle sweep after reset.

``addr_sequencer``
   Index updates after a walk that changed a record's handles, after a
   teardown, and for the scrubber's candidates. One job at a time.

``chunk_buffer``
   Takes up to four records a cycle in lane order and gives one a cycle to
   the walker. Depth is the parameter ``DEPTH`` (12 to 20).

``record_slots``
   Ten record slots with their attached packets, fetches, recalls and
   write-backs.

``record_home``
   Four record macros in two banks, the lock table with its waiter queues,
   the two-entry write buffer, the allocation map and the scrubber.

``chunk_walker``
   Walks each packet's records from the chunk buffer against its slot's
   record and sends the verdict.

Unit interfaces
~~~~~~~~~~~~~~~

All internal streams use valid and ready as at the ports. Message formats
are those of the interface note.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``desc_valid``, ``desc_data[126:0]``; ``desc_credit``
     - port flops, ``index_unit``
     - descriptors; ``desc_credit`` is a flop in ``index_unit``
   * - ``lookup_valid``, ``lookup_ready``, ``lookup_hit``,
       ``lookup_assoc[10:0]``, ``lookup_desc[126:0]``
     - ``index_unit``, ``record_slots``
     - one result per descriptor, in order
   * - ``update_valid``, ``update_ready``, ``update_data[101:0]``
     - ``wb`` receive queue, ``index_unit``
     - insert and delete messages (bits 101:0 of the ``wb`` format)
   * - ``answer_valid``, ``answer_ready``, ``answer_data[9:0]``
     - ``index_unit``, ``req_tx_answer`` flop
     - update answers
   * - ``job_valid``, ``job_ready``, ``job_slot[3:0]``,
       ``job_kind[1:0]``, ``job_assoc[10:0]``, ``job_old_record[255:0]``,
       ``job_new_record[255:0]``
     - ``record_slots``, ``addr_sequencer``
     - kind 0: a new record, insert every pair of the new record; kind 1:
       a change, insert the pairs gained and delete the pairs lost; kind 2:
       a teardown, delete every pair of the old record
   * - ``job_done_valid``, ``job_done_slot[3:0]``
     - ``addr_sequencer``, ``record_slots``
     - every update of the slot's job is answered
   * - ``scrub_valid``, ``scrub_ready``, ``scrub_index[8:0]``
     - ``record_home``, ``addr_sequencer``
     - a record that the scrubber found aged
   * - ``hold_request_valid``, ``hold_request_ready``,
       ``hold_request_index[8:0]``
     - ``addr_sequencer``, ``record_home``
     - the sequencer asks for a lease on a local record
   * - ``hold_grant_valid``, ``hold_grant_free``,
       ``hold_grant_lease[7:0]``, ``hold_grant_record[255:0]``
     - ``record_home``, ``addr_sequencer``
     - the lease is granted (``hold_grant_free`` when the record is free)
   * - ``hold_release_valid``, ``hold_release_ready``,
       ``hold_release_free``, ``hold_release_index[8:0]``,
       ``hold_release_lease[7:0]``
     - ``addr_sequencer``, ``record_home``
     - end of the sequencer's lease, freeing the record when set
   * - ``seq_update_valid``, ``seq_update_ready``,
       ``seq_update_data[101:0]``
     - ``addr_sequencer``, ``wb`` transmit arbiter
     - inserts and deletes
   * - ``seq_answer_valid``, ``seq_answer_data[9:0]``
     - ``req_rx_answer`` queue, ``addr_sequencer``
     - answers, always taken
   * - ``head_valid``, ``head_record[95:0]``, ``head_pop``
     - ``chunk_buffer``, ``chunk_walker``
     - the oldest record and its removal
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_data[25:0]``
     - ``req_rx`` queue, ``record_home``
     - fetch requests
   * - ``response_valid``, ``response_ready``, ``response_data[288:0]``
     - ``record_home``, ``rsp_tx`` flop
     - grants and recalls
   * - ``writeback_valid``, ``writeback_ready``, ``writeback_data[276:0]``
     - ``wb`` receive queue, ``record_home``
     - write-backs for this home
   * - ``slot_fetch_valid``, ``slot_fetch_ready``, ``slot_fetch_data[25:0]``
     - ``record_slots``, ``req_tx`` flop
     - fetch requests
   * - ``slot_response_valid``, ``slot_response_data[288:0]``
     - ``rsp_rx`` queue, ``record_slots``
     - grants and recalls, always taken
   * - ``slot_writeback_valid``, ``slot_writeback_ready``,
       ``slot_writeback_data[276:0]``
     - ``record_slots``, ``wb`` transmit arbiter
     - write-backs

The sequencer's hold uses slot number 15 in the home's lock table.
``cfg_slice_id`` and ``cfg_epoch_tick`` reach every unit that needs them
from their port flops. ``evt_update_*`` come from the sequencer,
``evt_store_full`` and ``evt_scrub`` from the home and ``evt_sweep_done``
from the index unit, each through a port flop.

Top units
---------

``distributor``
   Port flop, hash, sequence numbers, the descriptor queues for each slice
   with their credits, the matching of chunk records to descriptors in
   order, and the broadcast beat with a lane mask for each slice. A beat
   waits until every slice that it feeds has room.

``xbar``
   One crossbar channel of a given width: four sources, four
   destinations, round-robin arbiters with credits and registered outputs.
   The top has four: fetch, answer, response and write-back.

``verdict_collector``
   A 64-entry reorder buffer indexed by sequence number that releases
   verdicts in arrival order. A full buffer lowers only ``desc_ready``.

``axi_slave``
   The AXI4-Lite slave on ``clk_axi``.

``reg_file``
   Registers, counters and the epoch timer on ``clk``.

``sat_top``
   Ports, reset synchronizers and the four slices.
