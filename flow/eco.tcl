source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# TIMING ECO ON THE ROUTED DATABASE
# Setup, hold and slew repair on extracted parasitics, with only the new and changed cells
# placed and only their nets routed again. The rest of the layout stays as routed.
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_libraries {SS FF}
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF, as in the final
# stage. Repairs estimate the nets that they change.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/eco_routed.spef
}
report_stage eco_routed {SS FF}

# ROUTING GRID
# The same layers and capacities as the global route stage.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$top_layer 0.05
if {[file exists flow/$design/global_route.tcl]} {source flow/$design/global_route.tcl}
global_route -start_incremental

# REPAIRS
# Buffers are not removed, so that no net merges into another whose wires are kept.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -max_iterations 30 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -skip_buffer_removal

# PLACEMENT
# Cells that the repairs left alone are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a new, resized or moved cell loses its wires and is routed again.
set dirty [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set dirty [$net getName] $net
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 95 "ECO: $changed cells new, resized or moved; [dict size $dirty] nets to route again."
global_route -end_incremental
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

# CHECKS AND TIMING
# Both corners again on parasitics extracted from the new wires.
global_connect
check_supplies
check_macros
save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/eco.spef
}
report_stage eco {SS FF}
