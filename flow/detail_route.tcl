source [file dirname [info script]]/open.tcl

read_db $build/global_route.odb
set ::clock_tree_built 1
read_libraries SS
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# DETAILED ROUTE
# On the global router's guides, which the database keeps, and on the same layers.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
# Fifteen passes bound the run: the partition's first two passes took 66 and 80 minutes on six
# threads (886c843), and later passes work only around the violations left. The route here
# serves only the timing ECO's extraction, since the eco_route stage routes every signal net
# again from new guides. The initial pass gives every net its wires, and the optimization
# passes move them locally to clear the violations. The first optimization pass alone took
# 55 minutes on 11 threads (slice-droute-3), so both levels stop after the initial pass
# (-droute_end_iter 0; with 1 the router also runs the first optimization pass). The top took
# the ECO as well once a trial of it on the routed top of 024b14d had repaired hold from
# -76.0 ps at FF to its 10 ps margin on its own estimates, with 650 buffers in 5 minutes.
set passes 0
detailed_route -output_drc $build/detail_route_drc.rpt -verbose 1 -droute_end_iter $passes

# CHECKS
# Violations left by the router are counted and reported, and the stage goes on so that the
# sign-off deck judges the layout.
set violations 0
if {[file exists $build/detail_route_drc.rpt]} {
    set report [open $build/detail_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
if {$violations} {
    utl::warn FLW 91 "$violations routing violations, see $build/detail_route_drc.rpt."
} else {
    utl::info FLW 90 "No routing violations."
}
check_antennas -report_file $build/detail_route_antennas.rpt

save_stage detail_route
