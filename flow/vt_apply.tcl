source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# THRESHOLD VOLTAGE SWAPS
# The swaps that flow/vt_swap.tcl chose, made on the routed database in a session without the
# global router or the resizer, so that every wire stays.
read_db $build/$::env(VT_FROM).odb
set block [ord::get_db_block]
set db [ord::get_db]
# The flavours differ only in their implant layers, which the LEF draws as obstructions.
proc layout_of {master} {
    set shapes {}
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}
set list [open $build/vt_swap.txt]
set swaps [split [string trim [read $list]] "\n"]
close $list
foreach swap $swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        utl::error FLW 134 "Swap list: $name is not a $from in the routed database."
    }
    set new [$db findMaster $to]
    if {$new eq "NULL" || [layout_of [$inst getMaster]] ne [layout_of $new]} {
        utl::error FLW 135 "Swap list: $to does not have the size, pins and obstructions of $from."
    }
    $inst swapMaster $new
}
utl::info FLW 136 "[llength $swaps] threshold voltage swaps made."

# CHECKS
# Every signal net that was routed keeps its wires.
set bare {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend bare [$net getName]
    }
}
if {[llength $bare]} {
    utl::error FLW 133 "[llength $bare] signal nets without wires after the swaps: [lrange $bare 0 9]"
}
global_connect
check_placement -verbose
check_supplies
check_macros
save_stage vt_swap

# TIMING
# On the parasitics of the database swapped, which the swaps leave valid.
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/$::env(VT_FROM).spef
}
read_sdc_strict flow/sdc/${design}_func.sdc
report_stage vt_swap {SS TT FF}
