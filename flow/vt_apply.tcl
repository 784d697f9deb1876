source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# THRESHOLD VOLTAGE SWAPS
# The swaps that flow/vt_swap.tcl chose, made on the routed database in a session without the
# global router or the resizer, so that every wire stays.
read_db $build/eco_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set list [open $build/vt_swap.txt]
set swaps [split [string trim [read $list]] "\n"]
close $list
foreach swap $swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        utl::error FLW 134 "Swap list: $name is not a $from in the routed database."
    }
    set old [$inst getMaster]
    set new [$db findMaster $to]
    set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$new getMTerms] {$term getName}]]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || $old_pins ne $new_pins} {
        utl::error FLW 135 "Swap list: $to does not share the footprint and pins of $from."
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
# On the ECO route's parasitics, which the swaps leave valid.
set ::clock_tree_built 1
read_libraries {SS TT FF}
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/eco_route.spef
}
report_stage vt_swap {SS TT FF}
