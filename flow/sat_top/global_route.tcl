# SLICE CORNERS
# The vertical tracks where the slices' corners meet the spine and the channel between the rows
# are the top's narrowest (two nets over one track on M4 and M5 at the corner of u_slice2).
# M4 and M5 give up 15% of their capacity at the top in place of a quarter. At 20%, one track
# of M5 at (359.7, 238.3) um still carried two nets (run top-groute-5 on 518c2ea).
set_global_routing_layer_adjustment M4-M5 0.15

# The spine's crossbars fill M2 to M4 at the die's mid-height, so the top keeps the kit's
# quarter on M2 and M3 where the partition holds back more. With the partition's 0.55 and 0.4
# the top's route left 15 overflows there (run top-groute-4), with 0.4 and 0.3 one or five
# (top-groute-5 and 6), and with these two (top-groute-7), in the write-back crossbar.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25


# PORT BUFFERS
# The clock step puts a port buffer beside the logic that the input meets, which for the scan
# inputs lies up to 300 um from the pin, so the port's driver reached its buffer at up to
# 390 ps of slew at SS (run top-groute-10). An input port buffer more than 30 um from its pin
# moves to the pin.
if {$clocked} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 30.0]
    set moved 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match *_port_buffer* [$buffer getName]]} continue
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$buffer getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
        $buffer setLocation $pin_x $pin_y
        incr moved
    }
    utl::info FLW 116 "$moved input port buffers moved to their pins."

    # ELECTRICAL REPAIR
    # Placement estimates read short of the routed wires. With the clock step's 20% slew margin,
    # 66 pins were over the slew limit at SS after the detailed route (top-signoff-1), so the top
    # repairs again here with wider margins.
    estimate_parasitics -placement
    repair_design -slew_margin 40 -cap_margin 20
    detailed_placement
    check_placement
}
