source [file dirname [info script]]/open.tcl

read_db $build/global_place.odb
read_libraries SS
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# ELECTRICAL REPAIR
repair_tie_fanout -separation 1 $tie_low/L
repair_tie_fanout -separation 1 $tie_high/H
set_max_fanout 24 [current_design]

estimate_parasitics -placement
repair_design

# SETUP REPAIR
# At the slow corner on estimated wires, ahead of the clock tree. A single repair stops with
# RSZ-0062 while moves remain (-32.2 ps on the RTL of 1e34d15), and a second one, which picks
# its endpoints afresh with a 5 ps margin, met timing there with 168 more resizes.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 100
repair_timing -setup -repair_tns 100 -max_iterations 100 -setup_margin 5

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# CHECKS
check_placement -verbose
check_macros
global_connect
check_supplies

# TIMING
# Slow corner with estimated wires and ideal clocks.
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# THRESHOLD FLAVOURS
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] - flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
utl::info FLW 51 [format "Cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)." $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]

save_stage place
write_def $build/place.def
