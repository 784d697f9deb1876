Godetia-SAT design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: traffic across the units, limits, errors,
resets, and the area, pin, timing and power budgets. A second reading of
the plan added cases 21 to 26, the cycle-level model of the lease
protocol found case 27, and a measurement of one slice on the RTL found
case 28. Case 29 is the hazard of the open index entries that fix case
26, case 30 is the latency of address records found by the workload's
latency figure, and case 31 is the hazard of the home's queue writes,
which were moved a cycle late for timing. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none), and
the test or run that covers it. Run names are those of the testbench
(``+test=NAME``) and of the flow's stages, and "model" names the Murphi
models of the record lease protocol.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Wound-wait judged once at the request's arrival: packets c, w, d,
       a, e on two multi-homed associations leave both walkers waiting
       with no recall sent.
     - serious
     - Every request reaches the holder as a recall, or as the waiter
       field of its grant, with the waiter's sequence number. The holder
       walks only packets older than the waiter, or already begun under
       its lease, and then writes back.
     - model; ``contention``
   * - 2
     - A stale recall reaches a new slot of the old holder, which releases
       and ends another slice's lease.
     - serious
     - Numbered leases on grants, recalls and write-backs; a waiting slot
       ignores recalls; the home drops a write-back of another lease.
     - model; ``contention``, ``long_packets``
   * - 3
     - A younger packet walked at one slice holds the record while waiting
       for a chunk that is stuck behind a full chunk buffer at the older
       waiter's slice.
     - serious
     - A walk stalled for a chunk on a slot that knows a waiter gives the
       record up at the chunk boundary and resumes after a new grant. The
       interleave is specified.
     - model; ``contention``, ``long_packets``
   * - 4
     - A full reorder buffer stops the distributor and with it the chunks
       of the oldest packet.
     - serious
     - A full buffer lowers only ``desc_ready``.
     - ``long_packets``
   * - 5
     - A four-chunk packet for one slice takes four cycles at a one-record
       port and holds the other lanes.
     - serious
     - The beat is broadcast with a lane mask; the chunk buffer takes four
       records a cycle.
     - ``workload`` (``slice_chunks_per_kcycle``)
   * - 6
     - Two write-backs for one home in one cycle, and the loser has
       nowhere to wait.
     - serious
     - The arbiter's ready reaches the source flop's enable in the same
       cycle; destination queues are credited.
     - ``workload``; placed timing of the ready path
   * - 7
     - The sequencer holds a lease while its insert waits behind lookups
       at a slice whose slots are full.
     - serious
     - Updates have their own queue and take the macros ahead of
       lookups, and a stalled lookup reads its set again. Answers use
       their own crossbar channel and credits.
     - model; ``addresses``
   * - 8
     - Two inserts to one set a cycle apart take the same way.
     - serious
     - An update or lookup on a set with an update in flight waits or
       takes the bypass.
     - ``addresses`` (eight-pair INIT with two pairs in one set)
   * - 9
     - A full index set or record store has no outcome, and spoofed INITs
       hold every record.
     - serious
     - Every update is answered with a status and counted; ``no_record``
       verdict; the scrubber ages out half-open associations.
     - ``exhaustion``, ``teardown``
   * - 10
     - The responder's addresses from an INIT ACK are never indexed.
     - serious
     - Address records of INIT and INIT ACK; the sequencer also runs after
       an INIT ACK.
     - ``addresses``
   * - 11
     - Two INITs on one key a cycle apart each allocate a record.
     - serious
     - A miss that matches a slot still allocated for an INIT attaches to
       it; the duplicate's verdict is specified.
     - ``duplicate_init``
   * - 12
     - An INIT that read the index before an ABORT's delete is walked into
       the freed record.
     - serious
     - Teardown deletes first and frees last; a free record answers ``not
       allocated``; CLOSED is a miss; deletes name the association.
     - ``teardown``
   * - 13
     - A transfer taken as the core reset begins is never answered.
     - serious
     - Every ready is gated by the synchronized reset; the slave answers
       every transfer that it took, with SLVERR during a core reset.
     - ``resets``
   * - 14
     - A port flop on ``scan_en`` becomes a scan flop, so the slice's scan
       enable follows chain data in shift.
     - serious
     - ``clk``, ``scan_en`` and ``test_mode`` reach their loads through
       buffers only.
     - floorplan and scan check
   * - 15
     - About 2,700 wires cross the spine at mid-height against about 2,400
       vertical tracks.
     - serious
     - The top also routes on M7 over the partitions' east strips; one
       chunk trunk.
     - global route of the top floorplan
   * - 16
     - Eight record slots give eight packets in nine cycles.
     - serious
     - Ten slots.
     - ``workload`` (``one_slice_packets_per_kcycle``)
   * - 17
     - Index macros in MY put their read data 47 to 84 um from the
       compare.
     - minor
     - R180 for the index row.
     - floorplan and scan check
   * - 18
     - The IR-drop split leaves the top too little.
     - minor
     - 0.5% in the slice and 2.5% at the top, fed over each bump.
     - locked limits; static IR drop at sign-off (not run yet)
   * - 19
     - The partition core is over 52% once routed.
     - minor
     - A core of about 35,000 um2, set from the first placement.
     - placement utilization
   * - 20
     - Nothing in the frozen walker reads the chunk flags, so the ECO would
       need new flops.
     - minor
     - The walker decodes T on ABORT and SHUTDOWN COMPLETE with a verdict
       code of its own (``t_bit``); both tags reach the comparator through
       a select.
     - ``malformed``
   * - 21
     - The scrubber runs unpaced, so a half-open record is deleted before
       its INIT ACK and an idle association between heartbeats; a packet
       can also refresh a record between the scrubber's read and the
       teardown.
     - serious
     - The epoch advances from a programmable timer (``EPOCH_PERIOD``);
       the sequencer checks state and age again under the lease.
     - ``teardown``
   * - 22
     - A recall sent to the old holder while it waits for a grant is lost,
       and two slices wait on each other.
     - serious
     - With every grant the home recalls the new holder for the oldest
       waiter still queued (in the models, the grant's waiter field).
     - model; ``contention``, ``long_packets``
   * - 23
     - Nothing tells the walker a packet's direction, so a forged inbound
       packet with the remote tag passes.
     - serious
     - The descriptor's ``inbound`` bit selects the expected tag and the
       side that an INIT or INIT ACK sets.
     - ``malformed``, ``addresses``
   * - 24
     - An association restart (an INIT with a new tag on a live
       association) cannot be held beside the live tags.
     - serious
     - The restart's tags are held in one of four restart entries in the
       walker of the key's index slice, beside the live record, until its
       COOKIE ECHO writes them into the record. A restart beyond four
       pending in a slice is refused with ``init_collision``.
     - ``duplicate_init`` (INITs with the live tag, restart cases: limits,
       keys, ageing)
   * - 25
     - A reset in mid-packet, or a packet without chunks, makes
       descriptors and chunks lose step for good.
     - serious
     - The classifier restarts both streams at one packet boundary after
       ``rst_n``; a packet without chunks sends one empty record; a
       record whose ``tag_low`` differs is refused with
       ``tag_mismatch``.
     - ``resets``, ``malformed``
   * - 26
     - An INIT retried to a second local address creates a second record,
       and the first pair is never indexed for the association that is
       established.
     - serious
     - The inserts after an INIT that creates a record make open entries
       that keep its initiate tag. Every other insert claims: it takes an
       open entry of another association whose initiate tag equals one of
       the claiming record's tags. An INIT ACK that changes its record's
       handles also confirms each pair kept, which makes its own open
       entries final.
     - ``addresses`` (retried INITs, claims by INIT ACK and ASCONF,
       confirms)
   * - 27
     - A recall sent while its grant is still in the home's two-cycle SRAM
       read reaches the waiting slot before the grant; the slot drops it,
       and with chunk backpressure both slices hang.
     - serious
     - In the models, the recall is written into the grant's waiter
       field. The design's home holds a fetch for a record until that
       record's grant has left, so the recall trails the grant on the same
       channel. This form is not model-checked.
     - model (``model-faults``); ``long_packets``
   * - 28
     - One slice at one packet a cycle of distinct associations, case 16
       on the RTL: the home takes one request a cycle, so a fetch and a
       write-back of each packet take two, and a slot is taken again only
       12 to 13 cycles after its take. One slice reaches 400 to 769
       packets a kilocycle.
     - serious
     - A write-back lane beside the request lane, each with its own lock
       lookup; a write-back with waiters hands its lock entry to the
       request lane, which grants in the next cycle; a write
       buffer with a write for each bank that is not read. A slot offers
       its fetch in the cycle of its take and writes back in the cycle
       after its last walk, so it is free again after ten cycles.
     - ``workload`` (``one_slice_packets_per_kcycle``); model
   * - 29
     - With replaceable entries, a sender that knows an association's
       addresses and ports lists them in its own INIT and INIT ACK and
       takes that association's pairs, established or half-open.
     - serious
     - An INIT never replaces an entry, a final entry is never replaced,
       and a claim takes another association's open entry only when one
       of its record's tags equals that entry's initiate tag, which such a
       sender does not know. An established association whose INIT ACK
       changed no handles keeps its INIT's open entries, which a claim
       from a record holding its initiate tag can still take. Open for
       that case.
     - ``addresses`` (intruders on established and half-open pairs, the
       claim of an established association's open entry)
   * - 30
     - A one-chunk INIT or ASCONF with three or more address records
       misses the 20-cycle bound, because the walker takes one record a
       cycle and address records are not chunks.
     - serious
     - A window of four registers in the chunk buffer holds the four
       oldest records. The walker takes a record with up to three address
       records of its packet behind it, adds and deletes in any order.
       Credits return one a cycle.
     - ``addresses`` (handshakes and ASCONFs with one to seven address
       records held to 20 cycles, with deletes in every place and in mixed
       orders; random groups with deletes); ``workload``
       (``latency_cycles``)
   * - 31
     - The home writes a queue head and the waiter links in the cycle
       after the grant, insert or drain step that changes them. An
       operation on the same record in that cycle would read the old
       head or links: a second grant to the waiter just granted, or an
       insert linked at its old place.
     - serious
     - None needed. The second stage takes no operation on a record
       that it or the follow-up register holds, so the next one on that
       record reaches it two cycles later. A drain follows only a release
       or write-back, which changes no link, and reads its own position.
       The waiter's record, ``seq`` and valid bit are still written at
       once, because inserts for other records compare them.
     - ``contention``, ``mixed``
