Reflected tag ECO
=================

The ECO of requirement 7 was made on the partition's placement of 1e34d15
(``slice-place-9``, ca702a9), since the
routed partition was still being built. Setup slack is at SS with wires
estimated from the placement and ideal clocks, as in the placement runs.

The frozen netlist computes the tag compare against a tag that the
direction selects bit by bit (32 muxes, then the XNORs and an OR tree), and
the reflected term enters at the last gate of the tag rule, where it masks
the compare. The patched RTL needs the term in the select.

Select through the compare
--------------------------

The first edit (``slice-reflected-1``) moved the compare's direction pins to
``inbound ^ reflected``, built by one XOR and one XNOR, and tied the
reflected term's old loads inactive. It was equivalent (signoff equiv
passed), but the term comes from the chunk type decode of the buffer's head
record, and its path now ran through the whole compare:

::

    Startpoint: u_chunks/head_record[78]$_DFF_P_
    Endpoint: u_walker/local_handle[22]$_DFF_P_
        11    7.3   55.5   93.1  498.0 ^ u_walker/eco_tag_select_8/Y (XNOR2x2_ASAP7_75t_L)
                                -296.0   slack (VIOLATED)

Select after the compare
------------------------

The compare is copied with its direction pins on inverters, which gives the
other side's result, and an AO22 at each of the compare's two outputs
selects between the results by the reflected term. The term then meets the
tag rule one gate later than before. The copy in the synthesized flavours
(``slice-reflected-2``) missed by 93 ps on the copy's own path, behind an
inverter that drove ten pins. In SLVT (``slice-reflected-3``) the worst path
was the original compare through the new AO22, 14 ps short. With the
original compare swapped to SLVT as well (``slice-reflected-4``) the
placement's worst path is the one it had before the ECO:

.. list-table::
   :header-rows: 1

   * - run
     - select
     - cells added, swapped
     - setup WNS (ps)
     - TNS (ns)
     - slack at the tag rule's gate (ps)
   * - placement, no ECO
     - \-
     - \-
     - +5.6
     - 0
     - +14.3
   * - ``slice-reflected-1``
     - through the compare
     - 3, 0
     - -296.0
     - -224.6
     - -296.0
   * - ``slice-reflected-2``
     - after the compare, copy in RVT and LVT
     - 126, 0
     - -93.3
     - -35.4
     - -93.3
   * - ``slice-reflected-3``
     - after the compare, copy in SLVT
     - 126, 0
     - -14.1
     - -0.066
     - -14.1
   * - ``slice-reflected-4``
     - after the compare, copy and original in SLVT
     - 126, 111
     - +5.6
     - 0
     - +52.7

Checks of slice-reflected-4
---------------------------

For the frozen and goal checks the placement stood in for
``build/sat_slice/final.odb``. The edit was also run on the placement
filled as the final stage fills it, to see the fill's part in the count.

::

    logic_edit: 13 registers, outputs or macro pins differ from the patched synthesis before the edit (...), 0 after ()
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  gatesim      24 of 24 items passed, 971 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  frozen       5 of 5 items passed, 55 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... eco_instance_change_pct=0.2407

On the unedited placement equiv fails with 431 of 20,004 registers
(``u_slots.job_assoc[0]`` and others), so the check sees the patch. The
frozen figures were 126 cells added, 111 resized, none removed or moved.
With fill, 487 fill cells made room for the new cells and the fill put 64
back; signoff counted none of them.

On the clock tree database
--------------------------

The partition's clock stage finished after these runs, and its route did not
(its global route stopped). The same script on the clock tree database
(``slice-reflected-5``, propagated clocks, estimated wires) found the same
compare after the clock stage's repairs, added the same 126 cells and
swapped 99, since the repairs had made 12 of the compare's gates SLVT
already:

::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  frozen       5 of 5 items passed, 85 s
    figures: ... eco_instance_change_pct=0.19218

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS (ps)
     - TNS (ns)
     - slack at the tag rule's gate (ps)
     - hold WNS at FF (ps)
   * - clock tree, no ECO
     - -20.2
     - -0.65
     - +30.9
     - -27.5
   * - ``slice-reflected-5``
     - -20.2
     - -0.65
     - +6.7
     - -27.5

Hold at FF is that of the clock stage, which the flow's later stages
repair. Not run: the routing steps on the partition, the final stage's
parasitics and views, and every check that needs the routed layout.

On the re-frozen RTL
--------------------

The RTL freeze moved to cd19a67 (walker address groups, fourth home write
buffer). On the placement and clock tree databases built from it, the
script of e0cc370 stopped before any edit:

::

    RuntimeError: no tag compare found at the loads of u_walker/_03457_ u_walker/_03493_ u_walker/_03870_

Three walker gates now read the T bit, and each ANDs it with the same
ABORT or SHUTDOWN COMPLETE decode. Only the NAND2 (``_03493_``) gives the
reflected term alone. The AO21 (``_03457_``) merges the term into the
reason decode, and the tag rule's AOI22 (``_03870_``) merges it with the
two halves of the tag compare, so the compare sits at that reader's own
inputs, not under any reader's loads. The script also required every
reader to carry the term, which the AO21 and AOI22 do not.

The script of 612bf13 sorts the readers by simulation. A reader that gives
the term alone has its loads tied inactive and drives the selects, as
before. A reader that merges the term has its T bit pin tied inactive, so
the AOI22 keeps only the compare. The compare is searched at the gates
that have a tied pin, then up to three gate levels below them, and only
the pins where it meets the term move to the selects. Where no reader
gives the term alone, a NAND2 rebuilds it from the T bit and the decode
beside it in a merging reader. That branch was tried once by treating
every reader as merging, and its edit passed the screen as well.

::

    logic_edit: T bit readers u_walker/_09836_ give the term alone, u_walker/_09800_ u_walker/_10213_ merge it; the compare meets it at u_walker/_10213_/B1 u_walker/_10213_/B2
    logic_edit: 23 registers, outputs or macro pins differ from the patched synthesis before the edit (u_slots/job_kind[0] ...), 0 after ()
    logic_edit: 140 cells added, 101 swapped to SLVT, 6 pins moved

The edit is the one of ``slice-reflected-4`` with a larger compare: 113
copied gates (repair buffers included), 2 AO22 selects, 22 direction
inverters, the term's inverter and two ties. ``slice-reflected-6`` ran on
the clock tree database of ``slice-cts-12`` (propagated clocks) and
``slice-reflected-7`` on the placement of ``slice-place-11`` (ideal clocks), both with estimated wires at SS. In each run
the start database stood in for ``build/sat_slice/final.odb`` and the edited
one for ``build/sat_slice_eco/final.odb``:

::

    make eco-edit ECO_FROM=build/sat_slice/place.odb ROUTE_THREADS=2
    signoff run signoff/sat_slice_eco.toml --only equiv,structure,frozen,placement,goals -j 2

    PASS  placement    4 of 4 items passed, 19 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  frozen       5 of 5 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... eco_instance_change_pct=0.24441

.. list-table::
   :header-rows: 1

   * - run
     - database of cd19a67
     - cells added, swapped
     - ``eco_instance_change_pct``
     - setup WNS at SS (ps)
     - TNS (ns)
     - slack at the tag rule's gate (ps)
     - hold WNS at FF (ps)
   * - clock tree, no ECO
     - clock tree
     - \-
     - \-
     - -54.2
     - -6.37
     - +38.2
     - -42.4
   * - ``slice-reflected-6``
     - clock tree
     - 140, 101
     - 0.20% of 118,877
     - -54.2
     - -6.37
     - +19.5
     - -42.4
   * - placement, no ECO
     - placement
     - \-
     - \-
     - +5.6
     - 0
     - +64.6
     - \-
   * - ``slice-reflected-7``
     - placement
     - 140, 105
     - 0.24% of 100,243
     - +5.6
     - 0
     - +73.7
     - \-

The worst setup path of the clock tree database is the write buffer's
(``wb_tx_ready`` to ``u_wb_tx/tx_data[268]``) before and after the edit. The
tag rule's worst path after it runs through the compare's copy and
``eco_tag_differs_1`` into the job clock gate's enable. Equiv and structure
passed on both databases, and frozen found no change to ports, pins, pin
order, outline or clock tree. On the edited placement the patched bench
also passed on the patched synthesis and the edited netlist
(``PASS  gatesim      24 of 24 items passed, 1987 s``).

Two bad inputs were seen to fail. On the unedited clock tree database,
equiv fails with 431 of 20,276 registers (``u_slots.job_assoc[0]`` and
others). A copy of the script that leaves the merging readers' T bit pins
connected fails its own screen with 15 registers still differing
(``u_slots/job_kind[1]`` and others), and writes no edit.

Not run: gatesim on the clock tree database, the routing steps, the final
stage's views and parasitics, and every check that needs the routed
layout. Hold at FF is that of the clock
stage, which the later stages repair.
