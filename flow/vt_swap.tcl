source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# THRESHOLD VOLTAGE ECO ON THE ROUTED DATABASE
# The last few setup and hold misses are mended by swapping cells between threshold voltage
# flavours. The flavours share their layouts and pins, so no wire changes and the ECO route's
# parasitics stay valid. After the ECO route of f9a2968 the partition kept -6.9 ps of setup at
# SS at 21 endpoints and -9.8 ps of hold at FF at one scan hop (slice-final-6), and a route after
# any new cell takes 25 minutes at the least. This session chooses the swaps and lists them, and
# flow/vt_apply.tcl makes them on the routed database.
read_db $build/eco_route.odb
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/eco_route.spef
}
report_stage vt_swap_before {SS TT FF}

# A swap here marks its nets for the global router, which must be running: without it the
# session stops in GlobalRouter::addDirtyNet. The repair and the incremental route's end then
# destroy the marked nets' wires (42 and 67 nets in the first trials of this stage), so this
# session's database is not saved.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
global_route -start_incremental

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# SETUP
# Faster flavours on the failing paths at SS, with 5 ps to spare, since the flow's slack read
# 2.8 ps below sign-off's at the worst output (slice-signoff-7).
repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint -max_iterations 200

# HOLD
# For each endpoint short of the hold margin at TT or FF, the cells of its data path take a
# slower flavour one at a time, while setup through each keeps the setup margin at SS. A scan
# hop from QN straight to SI has no cell but its flops: swapped to RVT, the launching flop of the
# one short hop after the ECO route of f9a2968 gained 8.4 ps at FF of the 9.8 that it lacked.
# The leaf clock buffer of the launching flop comes last, if every flop that it clocks keeps
# both margins.
set hold_margin 3
set setup_margin 5
proc slower_cell {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name - stem flavour]} {
        return ""
    }
    set next $stem[expr {$flavour eq "SL" ? "L" : "R"}]
    return [expr {[get_lib_cells -quiet */$next] eq "" ? "" : $next}]
}
proc worst_slack {pins kind corners} {
    set worst 1e30
    foreach pin $pins {
        foreach corner $corners {
            set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $pin] 0]
            if {$path ne ""} {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    return $worst
}
proc output_pins {inst} {
    return [get_pins -of_objects $inst -filter "direction==output"]
}
proc data_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}
# One swap, kept only if the endpoint gains and the listed pins keep their margins or, where
# they already lacked them, lose nothing. A flop's own data inputs are always listed, since a
# slower flop has a longer hold time.
proc try_swap {inst endpoint setup_pins hold_pins} {
    global setup_margin hold_margin
    set original [get_property $inst ref_name]
    set candidate [slower_cell $original]
    if {$candidate eq ""} {
        return 0
    }
    lappend hold_pins {*}[data_pins $inst]
    set old_end [worst_slack [list $endpoint] min {TT FF}]
    set old_setup [worst_slack $setup_pins max SS]
    set old_hold [worst_slack $hold_pins min {TT FF}]
    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
    set new_setup [worst_slack $setup_pins max SS]
    set new_hold [worst_slack $hold_pins min {TT FF}]
    if {[worst_slack [list $endpoint] min {TT FF}] <= $old_end
        || ($new_setup < $setup_margin && $new_setup < $old_setup)
        || ($new_hold < $hold_margin && $new_hold < $old_hold)} {
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
        return 0
    }
    utl::info FLW 130 "Hold: [get_full_name $inst] from $original to $candidate, [get_full_name $endpoint] at [format %.1f [worst_slack [list $endpoint] min {TT FF}]] ps."
    return 1
}
proc pin_object {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin eq "" ? [get_ports $name] : $pin}]
}

# The short endpoints are listed before any swap, since a new timing search frees the paths of
# the last one.
set targets [dict create]
foreach corner {TT FF} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $targets $endpoint]} continue
        set cells {}
        foreach point [get_property $path points] {
            set inst [get_cells -quiet -of_objects [get_pins -quiet [get_full_name [get_property $point pin]]]]
            if {$inst ne "" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
                lappend cells [get_full_name $inst]
            }
        }
        dict set targets $endpoint [list [get_full_name [get_property $path startpoint]] $cells]
    }
}
set hold_swaps 0
set hold_left 0
dict for {endpoint_name target} $targets {
    lassign $target start cells
    set endpoint [pin_object $endpoint_name]
    foreach name $cells {
        if {[worst_slack [list $endpoint] min {TT FF}] >= $hold_margin} break
        set inst [get_cells $name]
        incr hold_swaps [try_swap $inst $endpoint [output_pins $inst] {}]
    }
    set start_inst [get_cells -quiet -of_objects [get_pins -quiet $start]]
    if {[worst_slack [list $endpoint] min {TT FF}] < $hold_margin && $start_inst ne ""} {
        set clock_pin [lindex [get_pins -of_objects $start_inst -filter "is_register_clock==1"] 0]
        set leaf [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
        if {$leaf ne ""} {
            set setup_pins {}
            set hold_pins {}
            foreach sink [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {
                set flop [get_cells -of_objects $sink]
                lappend setup_pins {*}[output_pins $flop]
                lappend hold_pins {*}[data_pins $flop]
            }
            incr hold_swaps [try_swap $leaf $endpoint $setup_pins $hold_pins]
        }
    }
    if {[worst_slack [list $endpoint] min {TT FF}] < $hold_margin} {
        incr hold_left
        utl::warn FLW 131 "Hold: $endpoint_name stays at [format %.1f [worst_slack [list $endpoint] min {TT FF}]] ps."
    }
}

# SWAP LIST
set swapped 0
set list [open $build/vt_swap.txt.tmp w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
        puts $list [list [$inst getName] [dict get $before [$inst getName]] $master]
        incr swapped
    }
}
close $list
file rename -force $build/vt_swap.txt.tmp $build/vt_swap.txt
utl::info FLW 132 "Threshold voltage ECO: $swapped cells swapped, $hold_swaps of them for hold; $hold_left hold endpoints short of the margin."
report_stage vt_swap_chosen {SS TT FF}
