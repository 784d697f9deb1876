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
