source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# ROUTE REPAIR
# The ECO's route can stop at its fifteenth pass with violations left in one spot: on the
# partition's layout of 0ce8386 it kept 156, all within x 200 to 240 um and y 160 to 180 um,
# among the receive ports' nets inside the pin strip (slice-eco-route-4). Every signal net named
# in the ECO route's violations loses its wires, and the router runs again on the routed
# database, routing those nets and moving their neighbours around the violations. With no
# violation left the database passes through unchanged.
read_db $build/eco_route.odb
set ::clock_tree_built 1
read_libraries SS
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

set block [ord::get_db_block]
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer

if {![file exists $build/eco_drc.rpt]} {
    utl::error FLW 123 "No violation report $build/eco_drc.rpt from the ECO's route."
}
set report [open $build/eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type} $text]
set nets [dict create]
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source - name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 124 "The violation report names net $name, which the database lacks."
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
utl::info FLW 125 "$violations violations from the ECO's route on [dict size $nets] signal nets."

if {$violations} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $build/route_repair_drc.rpt -verbose 1 -droute_end_iter 15
    set left 0
    if {[file exists $build/route_repair_drc.rpt]} {
        set report [open $build/route_repair_drc.rpt]
        set left [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    if {$left} {
        utl::warn FLW 126 "$left routing violations after the route repair, see $build/route_repair_drc.rpt."
    } else {
        utl::info FLW 127 "No routing violations after the route repair."
    }
    check_antennas -report_file $build/route_repair_antennas.rpt
}

# CHECKS AND TIMING
global_connect
check_supplies
check_macros
save_stage route_repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route_repair.spef
read_spef $build/route_repair.spef
report_stage route_repair SS
