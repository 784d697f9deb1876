source [file dirname [info script]]/open.tcl

read_db $build/place.odb
read_libraries SS
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# LAYERS
# Signals on M2 to M7 at the top and M2 to M6 in a slice, with a quarter of each layer's
# capacity held back as the kit's flow does.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer 0.25

# GLOBAL ROUTE
# Ten rounds of congestion repair bound the run time. Any overflow left is reported, not fatal,
# since this run measures the spine's capacity.
global_route -congestion_report_file $build/global_route_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose

# SPINE CUT
# Nets whose guides cross the die's mid-height between the slices' east strips, where the
# spine's wires meet the most tracks' demand.
set block [ord::get_db_block]
set die [$block getDieArea]
set cut [expr {([$die yMin] + [$die yMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box yMin] < $cut && [$box yMax] > $cut} {
            incr crossing
            break
        }
    }
}
utl::info FLW 60 "$crossing nets cross the die's mid-height at [ord::dbu_to_microns $cut] um."

save_stage global_route
