Godetia-SAT interface
=====================

Godetia-SAT takes one packet descriptor and one beat of up to four chunk
records per cycle from the packet classifier, and returns one verdict per
packet, in arrival order. This note gives what is seen at the ports of
``sat_top`` and of the partition ``sat_slice``, the message formats on the
spine, the record and index formats, the registers, and the behaviour of
each reset. Everything here is normative for the RTL, the reference model
and the testbench. Bit 0 is the least significant bit of every field.

Conventions
-----------

Every stream uses valid and ready. A transfer takes place on a rising edge
of its clock when both are high. Once valid is high, it stays high and the
data stays stable until the transfer. Valid never waits for ready.

Sequence numbers are 7 bits, a reorder-buffer slot (bits 5:0) and a wrap
bit (bit 6). Sequence number ``a`` is older than ``b`` when
``(b - a) mod 128`` lies in 1 to 63. At most 64 packets are in flight, so
the comparison is always defined. A verdict waiting at the port has left
the reorder buffer, so with ``verdict_ready`` low 65 descriptors are taken.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1066.67 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_axi``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI4-Lite slave reset, active low
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor stream
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - descriptor
   * - ``chunk_valid``, ``chunk_ready``
     - in, out
     - 1, 1
     - ``clk``
     - chunk beat stream
   * - ``chunk_data``
     - in
     - 384
     - ``clk``
     - four chunk records, lane ``i`` in bits ``96*i+95 : 96*i``
   * - ``verdict_valid``, ``verdict_ready``
     - out, in
     - 1, 1
     - ``clk``
     - verdict stream
   * - ``verdict_tag``
     - out
     - 16
     - ``clk``
     - packet tag of the descriptor
   * - ``verdict_accept``
     - out
     - 1
     - ``clk``
     - 1 when the packet is accepted
   * - ``verdict_reason``
     - out
     - 4
     - ``clk``
     - reason code (table below)
   * - ``axi_*``
     - both
     -
     - ``clk_axi``
     - AXI4-Lite slave, 12-bit address, 32-bit data (list below)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - ``clk``, ``clk_axi``
     - chains 0 to 15 run through the slices (four each, slice ``n``
       takes bits ``4n+3 : 4n``), chain 16 is the top's ``clk`` chain and
       chain 17 its ``clk_axi`` chain

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The protection
signals are not used and have no ports.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:108
     - ``remote_handle``
     - address handle of the remote (outside) endpoint
   * - 107:88
     - ``local_handle``
     - address handle of the local (inside) endpoint
   * - 87:72
     - ``remote_port``
     - SCTP port of the remote endpoint
   * - 71:56
     - ``local_port``
     - SCTP port of the local endpoint
   * - 55:24
     - ``vtag``
     - verification tag of the common header
   * - 23:8
     - ``packet_tag``
     - returned with the verdict
   * - 7
     - ``inbound``
     - 1 when the packet travels from the remote to the local endpoint
   * - 6
     - ``init``
     - 1 when the packet's first chunk is an INIT
   * - 5:0
     -
     - reserved, ignored

The key of a packet is ``desc_data[127:56]`` (72 bits). The ``inbound`` bit
selects the tag that the packet must carry and the side of the record that
an INIT or INIT ACK sets.

Chunk record
------------

The classifier sends each chunk as one record, followed by one record for
each address parameter of an INIT, an INIT ACK or an ASCONF. A packet
without chunks sends one record of kind ``empty``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95
     - ``valid``
     - the lane holds a record
   * - 94
     - ``last``
     - last record of its packet
   * - 93:88
     - ``tag_low``
     - ``packet_tag[5:0]`` of its packet
   * - 87:86
     - ``kind``
     - 0 chunk, 1 address add, 2 address delete, 3 empty
   * - 85:78
     - ``type``
     - chunk type
   * - 77:70
     - ``flags``
     - chunk flags (bit 0 is the T bit)
   * - 69:54
     - ``length``
     - chunk length field
   * - 53:52
     -
     - reserved, ignored
   * - 51:32
     - ``handle``
     - address handle (kinds 1 and 2)
   * - 31:0
     - ``value``
     - initiate tag of an INIT or INIT ACK, serial number of an ASCONF,
       otherwise ignored

The valid lanes of a beat are lanes 0 to n-1, in stream order. A beat with
``chunk_valid`` high has at least lane 0 valid. Records of one packet may
span beats, and a beat may hold records of up to four packets. After
``rst_n`` the classifier restarts both streams at the same packet
boundary, so the first record after reset belongs to the first descriptor
after reset.

Verdict
-------

``verdict_tag`` is the descriptor's ``packet_tag``. A packet is accepted
when every record passes, and its reason is then 0. Otherwise the reason
is that of the first record that failed.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - ``accepted``
     - every record passed
   * - 1
     - ``no_association``
     - not an INIT, and no live association matches
   * - 2
     - ``bad_tag``
     - the verification tag breaks the chunk's rule
   * - 3
     - ``bad_length``
     - a chunk is shorter than its type allows
   * - 4
     - ``bad_bundling``
     - INIT, INIT ACK or SHUTDOWN COMPLETE is bundled with another chunk
   * - 5
     - ``bad_state``
     - the chunk is not allowed in the association's state
   * - 6
     - ``unknown_chunk``
     - unknown type whose two upper bits are 00 or 01
   * - 7
     - ``t_bit``
     - ABORT or SHUTDOWN COMPLETE with the T bit set (frozen design only)
   * - 8
     - ``init_collision``
     - an INIT on a live association that is neither a retransmission nor
       a restart (see "Restart")
   * - 9
     - ``no_record``
     - an INIT found the home's record store full
   * - 10
     - ``tag_mismatch``
     - a record's ``tag_low`` differs from its packet's
   * - 11
     - ``malformed``
     - an address record that follows no INIT, INIT ACK or ASCONF, or an
       empty record that is not its packet's only record

Codes 12 to 15 are not used.

Association rules
-----------------

The tracker keeps one record per association. The record holds the local
tag ``L`` (chosen by the local endpoint), the remote tag ``R``, the state,
the ASCONF serial number, both ports, up to four remote and two local
address handles, and an epoch for ageing.

A packet finds its association through the index by its key. A packet that
misses, or whose record is CLOSED, or whose ports or handles are not in the
record, is treated as a miss. A miss whose descriptor has ``init`` set
creates a new association in the index slice's own home. Any other miss is
refused with ``no_association``, and its records are consumed.

Records are walked in order. Each record's changes take effect as it is
walked. A packet that fails keeps the changes of its earlier records, and
nothing changes after its first failure. The rules of each record are
checked in this order: ``tag_low``, kind, bundling, length, tag, unknown
type, state. An INIT that misses while its home's record store is full is
refused with ``no_record`` before any rule is checked. An INIT that misses
takes a free record before its rules are checked. If it is refused, its
write-back frees the record after its verdict. While the write-back channel
is otherwise idle, the record is then free for an INIT whose
descriptor is accepted after the refused INIT's verdict, and an INIT
accepted earlier may find the store full. A slice sends write-backs and
updates one at a time, lowest slot first, so under sustained write-back
traffic the record comes free later, with no fixed bound.

**Tag rule.** The expected tag is ``L`` for an inbound packet and ``R`` for
an outbound one. An INIT must carry tag 0. An ABORT or SHUTDOWN COMPLETE
with the T bit set is refused with ``t_bit``. Every other chunk must carry
the expected tag. A tag that no INIT or INIT ACK has named matches
nothing. A new record holds 0 in both tags, and SCTP never gives tag 0, so
an expected tag of 0 refuses every packet with ``bad_tag``. The INIT ACK
and COOKIE ECHO of a restart carry the restart's tags instead (see
"Restart").

The ECO design (the patch in ``eco/``) changes one rule. There an ABORT or
SHUTDOWN COMPLETE with the T bit set must carry the sender's own tag, ``R``
for an inbound packet and ``L`` for an outbound one (the SCTP
specification, section 8.5.1, rules B and C), and is otherwise refused
with ``bad_tag``. The ECO design never gives ``t_bit``.

**Bundling.** INIT, INIT ACK and SHUTDOWN COMPLETE must be the packet's
only chunk. Address records after them do not count as chunks. The rule
fails at the second chunk of such a packet, so a single chunk walked first
keeps its changes.

**Length.** The chunk length must be at least:

.. list-table::
   :header-rows: 1

   * - type
     - chunk
     - minimum length
   * - 0
     - DATA
     - 17
   * - 1, 2
     - INIT, INIT ACK
     - 20
   * - 3
     - SACK
     - 16
   * - 4, 5
     - HEARTBEAT, HEARTBEAT ACK
     - 8
   * - 6
     - ABORT
     - 4
   * - 7
     - SHUTDOWN
     - 8
   * - 8
     - SHUTDOWN ACK
     - 4
   * - 9
     - ERROR
     - 4
   * - 10
     - COOKIE ECHO
     - 8
   * - 11
     - COOKIE ACK
     - 4
   * - 14
     - SHUTDOWN COMPLETE
     - 4
   * - 128
     - ASCONF ACK
     - 8
   * - 193
     - ASCONF
     - 8
   * - other
     -
     - 4

**States.**

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - CLOSED
     - no association
   * - 1
     - INIT_IN
     - INIT seen from the remote endpoint
   * - 2
     - INIT_OUT
     - INIT seen from the local endpoint
   * - 3
     - INIT_ACK
     - INIT ACK seen
   * - 4
     - COOKIE_ECHOED
     - COOKIE ECHO seen
   * - 5
     - ESTABLISHED
     - COOKIE ACK seen
   * - 6
     - SHUTDOWN
     - SHUTDOWN seen
   * - 7
     - SHUTDOWN_ACK
     - SHUTDOWN ACK seen

.. list-table::
   :header-rows: 1

   * - chunk
     - allowed in
     - effect
   * - INIT, new record
     - (miss)
     - state INIT_IN (inbound) or INIT_OUT; the sender's tag (``R`` when
       inbound, ``L`` when outbound) is the initiate tag; ports, the
       sender's handle and the receiver's handle are stored
   * - INIT, live record
     - INIT_IN or INIT_OUT of the same direction, same initiate tag (a
       retransmission); ESTABLISHED, initiate tag other than the sender's
       tag (a restart)
     - none for a retransmission; a restart opens the key's restart entry
       and leaves the record unchanged; otherwise ``init_collision``
   * - INIT ACK
     - INIT_IN when outbound, INIT_OUT when inbound
     - state INIT_ACK; the sender's tag is the initiate tag
   * - INIT ACK, restart
     - ESTABLISHED, with the restart's tag
     - the initiate tag is kept in the restart entry; the record is
       unchanged
   * - COOKIE ECHO
     - INIT_ACK, COOKIE_ECHOED
     - state COOKIE_ECHOED
   * - COOKIE ECHO, restart
     - ESTABLISHED, with the restart's tag
     - state COOKIE_ECHOED; the record takes both tags of the restart
       entry, which is closed
   * - COOKIE ACK
     - COOKIE_ECHOED, ESTABLISHED
     - state ESTABLISHED
   * - DATA, SACK, HEARTBEAT, HEARTBEAT ACK, ERROR, ASCONF, ASCONF ACK,
       unknown types that are skipped
     - COOKIE_ECHOED, ESTABLISHED, SHUTDOWN
     - none, but ASCONF below
   * - SHUTDOWN
     - ESTABLISHED, SHUTDOWN
     - state SHUTDOWN
   * - SHUTDOWN ACK
     - SHUTDOWN, SHUTDOWN_ACK
     - state SHUTDOWN_ACK
   * - SHUTDOWN COMPLETE
     - SHUTDOWN_ACK
     - teardown
   * - ABORT
     - every state but CLOSED
     - teardown

A failed state rule gives ``bad_state``. Teardown sets the state to CLOSED,
and records after it in the same packet fail with ``bad_state``.

**Restart.** An endpoint that restarts sends an INIT with a new initiate
tag on the addresses and ports of its live association, and the new
association replaces the old one at its COOKIE ECHO (RFC 4960, section
5.2.4). An INIT on an ESTABLISHED record whose initiate tag differs from
the sender's tag in the record opens a restart entry for the packet's key.
The entry holds the INIT's direction and initiate tag, and it is kept in
the key's index slice beside the record, whose tags stay as they are.

* An INIT ACK in the other direction whose tag is the entry's initiate tag
  passes the tag rule, is allowed in ESTABLISHED and stores its initiate
  tag in the entry.
* A COOKIE ECHO in the INIT's direction whose tag is the INIT ACK's
  initiate tag passes the tag rule and is allowed in ESTABLISHED. The
  record then takes the INIT's initiate tag as the restarting side's tag
  and the INIT ACK's as the other side's, and the state becomes
  COOKIE_ECHOED. The entry is closed.
* Every other packet is checked against the record's tags, so the old
  tags hold until the COOKIE ECHO and the new ones from then on.
* An INIT with the entry's direction and initiate tag is a retransmission
  and changes nothing. A restart INIT with another tag or direction
  replaces the key's entry.
* Address records after a restart's INIT or INIT ACK are ignored, so the
  restarted association keeps the old one's handles.

Each slice holds four restart entries, for the keys that hash to it. An
entry is free two epochs after its INIT or INIT ACK, or once the restart's
COOKIE ECHO, a teardown or an INIT that creates an association passes on
its key. A restart INIT that finds neither its key's entry nor a free one
is refused with ``init_collision``. The restart's INIT ACK and COOKIE ECHO
must use the key of its INIT. On another key they meet only the record's
tags and fail as they would without a restart.

**Addresses.** The sender's side is the remote side for an inbound packet
and the local side for an outbound one. Address records after an INIT or an
INIT ACK add handles to the sender's side. Address records after an ASCONF
add (kind 1) or delete (kind 2) handles on the sender's side, and are
applied only when the ASCONF's serial number differs from the stored one.
The ASCONF then stores its serial number. A new record holds ASCONF serial
0, so a first ASCONF with serial 0 changes no handle. A new INIT record
stores the packet's own remote and local handles first. An add of a handle
already present, or beyond four remote or two local handles, is ignored. A
delete of a handle that is absent, or of the side's only handle, is
ignored. A delete moves the side's last handle into the freed place.

**Index updates.** After a packet that changed the handles of a record,
the pairs (remote handle, local handle) that the record gained are inserted
into the index with the record's ports, and the pairs that it lost are
deleted. A teardown deletes the pairs that the record held when its packet
began, and then frees the record. A packet's deletes reach the index before
its inserts. A delete removes the key only when its entry names the same
association, and otherwise answers ``absent``. A record freed by a teardown
is free for an INIT whose descriptor is accepted at least 320 cycles after
the teardown's verdict. An INIT accepted earlier may find the store full.

An index entry is open or final. The inserts after an INIT that created a
record are open inserts. They make open entries, which keep the INIT's
initiate tag as their handshake tag. Every other insert is a claim, which
carries both tags of its record. An insert of an absent key makes an entry
and answers ``inserted``, or answers ``set full`` when its set has no free
way. An insert of a present key acts as follows.

* A claim of a key with an open entry of another association, whose
  handshake tag equals either tag of the claiming record, rewrites that
  entry as a final entry of the claiming association and answers
  ``inserted``.
* A claim of a key with an open entry of its own association makes the
  entry final and answers ``present``.
* Any other insert answers ``present`` and changes nothing.

After an INIT ACK that changed the handles of its record, each pair that
the record had before the INIT ACK is also confirmed. A confirm makes an
open entry of its own association final and changes nothing else. It never
inserts a key, and its answer is not counted in ``UPDATE_COUNT``.

An INIT retried to another address of the peer (the SCTP specification,
section 5.1) creates a second record with the same initiate tag. The
claims make every pair that one copy adds, by its INIT ACK or later by
ASCONF, lead to that copy, and its confirms make its other pairs final. A
final entry is never replaced, and an INIT never replaces an entry. A
claim needs the other association's initiate tag, which a sender that
knows only the addresses and ports does not have. An established
association whose INIT ACK changed no handles keeps the open entries of
its INIT, so a claim from a record that holds its initiate tag can still
take them. When two associations claim each other's keys, which claim
reaches an entry first is free.

**Ageing.** Each record that passes writes the home's current epoch into
the record, so a packet refused at its first record leaves the age alone.
The epoch is two bits and advances every ``EPOCH_PERIOD`` times 1024
cycles. A write of ``EPOCH_PERIOD`` restarts the epoch timer.
The age of a record is the current epoch less the record's, modulo 4. The
scrubber tears down an association in states INIT_IN to COOKIE_ECHOED,
SHUTDOWN or SHUTDOWN_ACK of age 2 or more, and one in ESTABLISHED of age
3. Under the lease it checks state and age again before it deletes
anything, so a packet that arrived in between keeps its association.
The scrubber reads a record only in a cycle in which its home takes no
request, so traffic that gives a home a request every cycle defers its
teardowns, and an aged association can then outlive its epoch.

Ordering and contention
-----------------------

Verdicts leave in descriptor order. Each slice walks its packets in arrival
order, so packets of one key are walked in arrival order. Packets of one
association on different keys may reach different slices, and are then
walked in the order in which their slices were granted the record. That
order is free, and the testbench checks only outcomes that every order
gives. Packets of one association that alternate between keys of different
slices move the record at each change, one record round trip each, so the
throughput figures hold for distinct associations and for one association
on one key.

Chunks of packets from two slices interleave on one record only after a
walk has given the record up at a chunk boundary (a stalled walk with a
waiter, or a begun packet younger than the waiter, see "Record lease
protocol"). Each chunk is checked against the record as the chunk walked
before it on that record left it, from whichever packet. The chunks of one
packet stay in order.

Where requests meet at a home, the outcome is as follows.

* A write-back and a fetch that reach one home in the same cycle are both
  taken in that cycle when they name different records. A fetch for the
  record of the write-back is taken after it. When the write-back leaves
  its record unleased, that fetch is granted with the written data.
* Of two fetches for a record that is not leased, the first that the home
  takes is granted and the other is queued. Which one comes first is free.
* Fetches for a leased record are granted oldest ``seq`` first, whatever the
  order in which they arrived.

Index updates of one association reach the index after the verdict of the
packet that caused them. A packet whose descriptor is accepted at least 64
cycles after that verdict sees them. Whether a packet accepted earlier sees
them is free.

Registers
---------

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. ``axi_wstrb`` selects the bytes of a write. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5341_5401
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``clear``: writing 1 clears every counter; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 index sweep done in all slices, bit 1 no packet in flight
   * - 0x00C
     - ``EPOCH_PERIOD``
     - RW
     - 0x00E0_0000
     - epoch period in units of 1024 cycles, 0 to stop ageing. Without
       traffic, every aged association is torn down in its epoch at 16 or
       more. Values 1 to 15 are not supported.
   * - 0x010
     - ``PACKETS``
     - RO
     - 0
     - descriptors accepted
   * - 0x014
     - ``VERDICTS``
     - RO
     - 0
     - verdicts sent
   * - 0x040 + 4r
     - ``VERDICT_COUNT[r]``
     - RO
     - 0
     - verdicts with reason ``r``, ``r`` from 0 to 11
   * - 0x080 + 4s
     - ``UPDATE_COUNT[s]``
     - RO
     - 0
     - index update answers with status ``s``: 0 inserted, 1 present,
       2 set full, 3 deleted, 4 absent (confirms are not counted)
   * - 0x0A0
     - ``STORE_FULL``
     - RO
     - 0
     - INITs refused for a full record store
   * - 0x0A4
     - ``SCRUB_TEARDOWN``
     - RO
     - 0
     - associations torn down by the scrubbers

Counters wrap at 2\ :sup:`32`. A clear and a count in the same cycle leave
0. A read of an unmapped address returns 0 with SLVERR. A write to an
unmapped or read-only register changes nothing and answers SLVERR. Every
other access answers OKAY.

The slave holds one write and one read at a time. A write is complete when
both its address and its data have been taken, in either order. Requests
are served in the order in which they complete. A read and a write that
complete in the same ``clk_axi`` cycle are served write first, so the read
returns the new value.

Resets
------

Both resets are asynchronous at the pin and are synchronized inside the
block. Their minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4
``clk_axi`` cycles for ``rst_axi_n``.

``rst_n`` clears the distributor, the crossbars, the verdict collector, the
register file (counters and registers to their reset values) and the
slices. The synchronizer and the slices' port flops take three ``clk``
edges, so outputs are defined from the fourth rising edge of ``clk`` after
``rst_n`` falls. From then on while it is active, and then while the slices
sweep their index (256 cycles), ``desc_ready`` and ``chunk_ready`` are low
and ``verdict_valid`` is low. Before the first reset after power-up every
output is undefined. Records in the record stores keep their contents, but every record
is free after reset. While ``rst_n`` is active, from the fourth rising edge
of ``clk`` after it falls, the AXI4-Lite slave takes no new transfer and
answers every transfer that it has taken with SLVERR (read data 0).

``rst_axi_n`` clears only the AXI4-Lite slave. The ``axi_*`` ready and
valid outputs are low from the second rising edge of ``clk_axi`` after
``rst_axi_n`` falls. A transfer taken before then may act on a register and
is dropped unanswered. Traffic through the core goes on.

A transfer offered in the first cycle after either reset ends waits until
the slave takes it, which is within 8 ``clk_axi`` cycles after ``rst_axi_n``
ends and within 8 after ``rst_n`` ends. A descriptor offered in the first
cycle after ``rst_n`` ends is taken once the index sweep is done.

Partition ports
---------------

``sat_slice`` has every port on its spine-facing edge. Every output comes
from a flop and every input ends at a flop, except that each ``*_tx_ready``
gates the enable of its ``tx`` flop in the same cycle. ``clk``, ``scan_en``
and ``test_mode`` reach their loads through buffers only. A ``*_tx_data``
bus is defined only while its valid is high, and can change while valid is
low, because the ``tx`` flop then loads whatever the source offers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronized core reset (active low)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test
   * - ``cfg_slice_id``
     - in
     - 2
     - the slice's number, held constant
   * - ``cfg_epoch_tick``
     - in
     - 1
     - one-cycle pulse, advances the home's epoch
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 127
     - a descriptor for this slice (format below)
   * - ``desc_credit``
     - out
     - 1
     - one descriptor-queue entry freed
   * - ``chunk_valid``, ``chunk_lanes``, ``chunk_data``
     - in
     - 1, 4, 384
     - the broadcast beat and this slice's lane mask
   * - ``chunk_credit``
     - out
     - 1
     - one chunk-buffer entry freed
   * - ``req_tx_valid``, ``req_tx_data``, ``req_tx_ready``
     - out, out, in
     - 1, 26, 1
     - fetch requests to a home
   * - ``req_tx_answer_valid``, ``req_tx_answer_data``,
       ``req_tx_answer_ready``
     - out, out, in
     - 1, 10, 1
     - update answers to a sequencer
   * - ``req_rx_valid``, ``req_rx_data``, ``req_rx_credit``
     - in, in, out
     - 1, 26, 1
     - fetch requests for this home
   * - ``req_rx_answer_valid``, ``req_rx_answer_data``,
       ``req_rx_answer_credit``
     - in, in, out
     - 1, 10, 1
     - update answers for this sequencer
   * - ``rsp_tx_valid``, ``rsp_tx_data``, ``rsp_tx_ready``
     - out, out, in
     - 1, 289, 1
     - grants and recalls from this home
   * - ``rsp_rx_valid``, ``rsp_rx_data``, ``rsp_rx_credit``
     - in, in, out
     - 1, 289, 1
     - grants and recalls for this slice's slots
   * - ``wb_tx_valid``, ``wb_tx_data``, ``wb_tx_ready``
     - out, out, in
     - 1, 277, 1
     - write-backs and index updates
   * - ``wb_rx_valid``, ``wb_rx_data``, ``wb_rx_credit``
     - in, in, out
     - 1, 277, 1
     - write-backs for this home, index updates for this index
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 1, 12
     - ``{reason[3:0], accept, seq[6:0]}``
   * - ``evt_update_valid``, ``evt_update_status``
     - out
     - 1, 3
     - an update answer received by this slice's sequencer, other than a
       confirm's
   * - ``evt_store_full``
     - out
     - 1
     - an allocation failed in this home
   * - ``evt_scrub``
     - out
     - 1
     - the scrubber freed a record
   * - ``evt_sweep_done``
     - out
     - 1
     - the index sweep has finished (level)

The partition descriptor carries what the slice needs:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 71:0
     - key
   * - 103:72
     - ``vtag``
   * - 104
     - ``inbound``
   * - 105
     - ``init``
   * - 111:106
     - ``tag_low``
   * - 118:112
     - ``seq``
   * - 126:119
     - index set

Spine crossbars
---------------

Each crossbar channel connects the four slices' ``tx`` flops to their
``rx`` flops. Bits 1:0 of every message name the destination slice. The
spine's arbiter for each destination picks one valid source a cycle, round
robin, while the destination has a credit. It raises that source's
``tx_ready`` in the same cycle and registers the message after the 4:1
mux. The slice's ``rx`` flop takes it in the next cycle. Each ``rx`` queue
holds four messages, so the spine starts with four credits for each
destination and channel, and each ``rx_credit`` pulse returns one. The
request crossbar has two channels (fetch and answer), each with its own
flops and credits. A slice may send to itself.

Messages from one source to one destination on one channel arrive in the
order in which they were sent. When several sources send to one
destination, the order in which the arbiter takes them is free. There is
no order between channels, so a fetch can overtake a write-back that its
slice sent earlier.

**Fetch** (``req``, 26 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - home slice
   * - 3:2
     - source slice
   * - 7:4
     - source slot (0 to 9)
   * - 16:8
     - record index
   * - 23:17
     - ``seq`` of the packet that asks
   * - 25:24
     - 0 fetch, 1 allocate (record index ignored), 2 and 3 unused

**Answer** (``req`` answer channel, 10 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - slice of the sequencer that sent the update
   * - 4:2
     - status: 0 inserted, 1 present, 2 set full, 3 deleted, 4 absent
   * - 9:5
     - update id, as sent

**Response** (``rsp``, 289 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - destination slice
   * - 3:2
     - 0 grant, 1 not allocated, 2 recall, 3 store full
   * - 7:4
     - slot
   * - 16:8
     - record index
   * - 24:17
     - lease number
   * - 31:25
     - waiter's ``seq`` (recall)
   * - 32
     - grant of a newly allocated record
   * - 288:33
     - record (grant)

**Write-back** (``wb``, 277 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - destination slice
   * - 3:2
     - 0 write-back, 1 write-back and free, 2 index insert, 3 index delete
   * - 12:4
     - record index (write-back)
   * - 20:13
     - lease number (write-back)
   * - 276:21
     - record (write-back)
   * - 75:4
     - key (insert, delete)
   * - 83:76
     - index set (insert, delete)
   * - 94:84
     - association ID (insert, delete)
   * - 96:95
     - slice of the sequencer (insert, delete)
   * - 101:97
     - update id (insert, delete), bit 101 set in a confirm
   * - 103:102
     - 0 delete, 1 open insert, 2 claim, 3 confirm
   * - 135:104
     - handshake tag (open insert), local tag (claim)
   * - 167:136
     - remote tag (claim)

Record lease protocol
---------------------

The home of record ``r`` is slice ``r[10:9]`` of its association ID, and
``r[8:0]`` is its index there. Leases are exclusive and numbered by an
8-bit counter in each home that advances at every grant. A slice has at
most one fetch for a record outstanding at a time.

The home answers as follows.

* A fetch for a free record answers ``not allocated``. A fetch for a record
  that is not leased is granted with the record's data.
* A fetch for a leased record is queued, oldest ``seq`` first. This also
  holds for a fetch from the holder's own slot that has overtaken its
  write-back.
* When a queued fetch becomes the oldest waiter, the holder is sent a
  recall that carries the current lease number and the waiter's ``seq``.
* With every grant to a record that still has waiters, the home sends the
  new holder a recall for the oldest of them in the next cycle, on the same
  ``rsp`` channel, so the recall arrives after its grant.
* A fetch for a record whose write-back or grant is still in the home (the
  write-back's lane, the hand-off to the oldest waiter, the SRAM read or
  the wait for the ``rsp`` transmit flop) waits until the lease has ended
  or the grant has left. Its recall therefore never leaves the home ahead
  of the lease's grant.
* A write-back whose lease number is the current one ends the lease, and
  the oldest waiter is granted with the written data. A write-back for
  another lease is dropped. The rules here never make a slot send one, so
  the testbench may treat one that reaches a home as an error.
* An allocate takes the lowest free record index and grants it as a new
  record. With no free record it answers ``store full``.
* The address-change sequencer holds the lease of its slot until every
  update that it sent, other than a confirm, is answered. Its hold is never
  recalled.

A slot acts on a recall only when it holds the recall's record under the
recall's lease number. A slot that has begun its write-back, is waiting
for a grant, is paused or holds another lease drops the recall.

The holder's waiter is the oldest waiter named by a recall since its
grant. A holder without a waiter walks its attached packets and
writes back when none is left. A holder with a waiter attaches no packet
younger than the waiter. Such a packet opens another slot of the same
slice for the record, and that slot's fetch queues at the home. The holder
walks its attached packets in arrival order while the next one is older
than the waiter. A packet younger than the waiter whose walk has begun
gives the record up at its next chunk boundary. The holder then writes
back. The packets left stay attached, and the slot fetches again for the
oldest of them as soon as its write-back has left. That fetch queues
behind every older waiter.

A walk is stalled when its next chunk, the packet's first included, is not
in the slice's chunk buffer. A stalled walk gives the record up when the
holder has a waiter. The slot writes back at that chunk boundary and
pauses. Once the missing chunk is in the buffer, it fetches again for the
packet and resumes the walk at that chunk under the new lease. A holder
without a waiter keeps the record through a stall.

While the sequencer holds a slot's lease, a recall only sets the holder's
waiter. The slot walks the packets that the rule above allows, keeps the
record through a stall and does not write back before the hold has ended.

Record and index formats
------------------------

.. list-table::
   :header-rows: 1

   * - record bits
     - field
   * - 31:0
     - local tag ``L``
   * - 63:32
     - remote tag ``R``
   * - 66:64
     - state
   * - 98:67
     - ASCONF serial number
   * - 114:99
     - remote port
   * - 130:115
     - local port
   * - 210:131
     - remote handles 0 to 3, 20 bits each, handle 0 lowest
   * - 250:211
     - local handles 0 and 1
   * - 252:251
     - number of remote handles, less one
   * - 253
     - number of local handles, less one
   * - 255:254
     - epoch

Record index bit 0 selects the bank, and bits 127:0 and 255:128 lie in the
bank's two macros.

.. list-table::
   :header-rows: 1

   * - index entry bits
     - field
   * - 127
     - valid
   * - 126:55
     - key
   * - 54:44
     - association ID
   * - 43
     - open
   * - 42:32
     - reserved, written 0
   * - 31:0
     - handshake tag (open entry)

**Hash.** The key is padded with eight zero bits above bit 71 and folded
into ten bits: ``h = k[9:0] ^ k[19:10] ^ ... ^ k[79:70]``. The index slice
is ``h[9:8]`` and the index set is ``h[7:0]``. An insert takes the lowest
free way of its set.
