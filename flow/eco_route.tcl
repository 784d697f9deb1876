source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# DETAILED ROUTE OF THE TIMING ECO
# Every signal net is routed again from the guides that the eco stage left. With the untouched
# nets' wires kept, the router's first pass on the partition found 1.48 million violations at
# 30% and passed 45 GB, where a route from guides alone had 8,571 at 30% and 26 GB (layout of
# ef1b40a, slice-eco-1 and slice-eco-2).
read_db $build/eco.odb
set ::clock_tree_built 1
read_libraries SS
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

set block [ord::get_db_block]
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $build/eco_drc.rpt -verbose 1 -droute_end_iter 15

set violations 0
if {[file exists $build/eco_drc.rpt]} {
    set report [open $build/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
if {$violations} {
    utl::warn FLW 96 "$violations routing violations after the ECO, see $build/eco_drc.rpt."
} else {
    utl::info FLW 97 "No routing violations after the ECO."
}
check_antennas -report_file $build/eco_antennas.rpt

# CHECKS AND TIMING
# The slow corner on parasitics extracted from the new wires; the final stage reports every
# corner.
global_connect
check_supplies
check_macros
save_stage eco_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_route.spef
read_spef $build/eco_route.spef
report_stage eco_route SS
