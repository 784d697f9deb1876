source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# THRESHOLD VOLTAGE ECO ON THE ROUTED DATABASE
# The last few setup and hold misses are mended by swapping cells between threshold voltage
# flavours. The flavours share their layouts and pins, so no wire changes and the ECO route's
# parasitics stay valid. After the ECO route of f9a2968 the partition kept -6.9 ps of setup at
# SS at 21 endpoints and -9.8 ps of hold at FF at one scan hop (slice-final-6), and a route after
# any new cell takes 25 minutes at the least. This session chooses the swaps and lists them, and
# flow/vt_apply.tcl makes them on the routed database.

# The parasitics are read ahead of the SDC, whose port budgets take the register nearest the
# mean clock arrival as the SDC is read. Read after it, they left that register 25 ps later than
# sign-off's at SS, and rsp_tx_data[244] read 24.4 ps of slack here and -0.7 ps in sign-off
# (slice-signoff-8).
# The routed database is that of the ECO route, or of the clock skew ECO where the level has one
# (VT_FROM), with the parasitics extracted from it.
set source_stage $::env(VT_FROM)
read_db $build/$source_stage.odb
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/$source_stage.spef
}
read_sdc_strict flow/sdc/${design}_func.sdc
report_stage vt_swap_before {SS TT FF}

# A swap here marks its nets for the global router, which must be running: without it the
# session stops in GlobalRouter::addDirtyNet. The incremental route's end then destroys the
# marked nets' wires (67 nets in the first trial of this stage), so this session's database is
# not saved.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
global_route -start_incremental

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# SWAPS
# A cell only changes flavour, its name otherwise kept, since only the flavours of one cell share
# their pins and obstructions. The resizer's own threshold voltage move also takes cells of
# another drive or family with the same footprint (HB4xp67 for BUFx4, BUFx10 for BUFx12f), whose
# pins lie elsewhere. A swap is kept only if its endpoint gains and every guarded pin keeps its
# margin or, where it already lacked it, loses nothing.
set setup_margin 5
set hold_margin 3
set faster {R L SL}
set slower {SL L R}
proc next_flavour {name order} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name - stem flavour]} {
        return ""
    }
    set next [lindex $order [expr {[lsearch -exact $order $flavour] + 1}]]
    if {$next eq "" || [get_lib_cells -quiet */$stem$next] eq ""} {
        return ""
    }
    return $stem$next
}
# The worst slack through any of the pins, from the timer's own pin slacks: setup at SS where the
# guard names SS alone, since SS is the slowest corner, and hold over every corner. Searching a
# path through each pin instead took the stage over three hours at 171 short endpoints on the
# partition of cd19a67.
proc worst_slack {pins kind corners} {
    set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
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
# Each guard is a list of pins, max or min, its corners and its margin.
proc try_swap {inst order endpoint goal guards} {
    set original [get_property $inst ref_name]
    set candidate [next_flavour $original $order]
    if {$candidate eq ""} {
        return 0
    }
    set old_goal [worst_slack [list $endpoint] {*}$goal]
    set old_guards [lmap guard $guards {worst_slack [lindex $guard 0] [lindex $guard 1] [lindex $guard 2]}]
    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
    set kept [expr {[worst_slack [list $endpoint] {*}$goal] > $old_goal}]
    foreach guard $guards old $old_guards {
        lassign $guard pins kind corners margin
        set new [worst_slack $pins $kind $corners]
        if {$new < $margin && $new < $old} {
            set kept 0
        }
    }
    if {!$kept} {
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
        return 0
    }
    utl::info FLW 130 "[get_full_name $inst] from $original to $candidate, [get_full_name $endpoint] at [format %.1f [worst_slack [list $endpoint] {*}$goal]] ps."
    return 1
}
proc pin_object {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin eq "" ? [get_ports $name] : $pin}]
}
# The cells of an endpoint's worst path, listed before any swap, since a new timing search
# frees the paths of the last one.
proc path_cells {endpoint kind corner} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $endpoint] 0]
    set cells {}
    foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_pins -quiet [get_full_name [get_property $point pin]]]]
        if {$inst ne "" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
            lappend cells [get_full_name $inst]
        }
    }
    return [list [get_full_name [get_property $path startpoint]] $cells]
}
proc short_endpoints {kind corners margin} {
    set names {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin] {
            lappend names [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $names]
}

# SETUP
# Faster flavours on the worst path into each endpoint short of the setup margin at SS, in up
# to four rounds as the worst path moves. The margin is 5 ps, since the flow's slack read 2.8 ps
# below sign-off's at the partition's worst output (slice-signoff-7). Hold through the cell and
# at a flop's own inputs is guarded at every corner.
set setup_swaps 0
set setup_left 0
foreach name [short_endpoints max SS $setup_margin] {
    set endpoint [pin_object $name]
    for {set round 0} {$round < 4} {incr round} {
        if {[worst_slack [list $endpoint] max SS] >= $setup_margin} break
        set gained 0
        foreach cell [lindex [path_cells $endpoint max SS] 1] {
            set inst [get_cells $cell]
            set pins [concat [output_pins $inst] [data_pins $inst]]
            set guards [list [list $pins min {SS TT FF} $hold_margin] [list [data_pins $inst] max SS $setup_margin]]
            incr gained [try_swap $inst $faster $endpoint {max SS} $guards]
            if {[worst_slack [list $endpoint] max SS] >= $setup_margin} break
        }
        incr setup_swaps $gained
        if {!$gained} break
    }
    if {[worst_slack [list $endpoint] max SS] < $setup_margin} {
        incr setup_left
        utl::warn FLW 131 "Setup: $name stays at [format %.1f [worst_slack [list $endpoint] max SS]] ps."
    }
}

# HOLD
# Slower flavours on the worst path into each endpoint short of the hold margin, with setup
# through the cell and at a flop's own inputs guarded at SS. A scan hop from QN straight to SI
# has no cell but its flops: swapped to RVT, the launching flop of the one short hop after the
# ECO route of f9a2968 gained 8.4 ps at FF of the 9.8 that it lacked. The leaf clock buffer of
# the launching flop comes last, if every flop that it clocks keeps both margins.
set hold_swaps 0
set hold_left 0
foreach name [short_endpoints min {SS TT FF} $hold_margin] {
    set endpoint [pin_object $name]
    lassign [path_cells $endpoint min FF] start cells
    foreach cell $cells {
        if {[worst_slack [list $endpoint] min {SS TT FF}] >= $hold_margin} break
        set inst [get_cells $cell]
        set guards [list [list [output_pins $inst] max SS $setup_margin] \
            [list [data_pins $inst] max SS $setup_margin] [list [data_pins $inst] min {SS TT FF} $hold_margin]]
        incr hold_swaps [try_swap $inst $slower $endpoint {min {SS TT FF}} $guards]
    }
    set start_inst [get_cells -quiet -of_objects [get_pins -quiet $start]]
    if {[worst_slack [list $endpoint] min {SS TT FF}] < $hold_margin && $start_inst ne ""} {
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
            set guards [list [list $setup_pins max SS $setup_margin] [list $hold_pins min {SS TT FF} $hold_margin]]
            incr hold_swaps [try_swap $leaf $slower $endpoint {min {SS TT FF}} $guards]
        }
    }
    if {[worst_slack [list $endpoint] min {SS TT FF}] < $hold_margin} {
        incr hold_left
        utl::warn FLW 131 "Hold: $name stays at [format %.1f [worst_slack [list $endpoint] min {SS TT FF}]] ps."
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
utl::info FLW 132 "Threshold voltage ECO: $swapped cells swapped, $setup_swaps for setup and $hold_swaps for hold; $setup_left setup and $hold_left hold endpoints short of their margins."
report_stage vt_swap_chosen {SS TT FF}
