source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/eco_droute.tcl

# LAST TIMING ECO ON THE ROUTED DATABASE
# What the clock skew and threshold voltage ECOs leave. On the partition of cd19a67 that was
# -10.4 ps of hold at FF from the input req_rx_data[22] into req_rx_data_q[22], at 7 endpoints
# in all, and -1.0 ps and -0.5 ps of setup at SS at the output rsp_tx_data[262] and at
# u_walker/walk_job_old[62] (sign-off timing of slice-vt-swap-4). Each endpoint short of hold
# gets delay buffers ahead of its data pin; on the worst path into each endpoint short of setup,
# buffers and inverters take a stronger drive. The new and resized cells alone move in
# legalisation, and only the nets that they touch are routed again.
# A new session after DRT-1231 reads the database that the stopped one left, and routes only
# (flow/eco_stage.sh).
set rerouting [info exists ::env(ECO_REROUTE)]
read_db [expr {$rerouting ? "$build/last_eco_preroute.odb" : "$build/vt_swap.odb"}]
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/$::env(VT_FROM).spef
}
read_sdc_strict flow/sdc/${design}_func.sdc
if {!$rerouting} {
    report_stage last_eco_before {SS TT FF}
}

# MARGINS
# The flow's slack read up to 0.4 ps above sign-off's at SS and 0.2 ps below it at FF on this
# layout, so setup keeps 3 ps and hold 3 ps, as in the threshold voltage ECO.
set setup_margin 3
set hold_margin 3
set corners {SS TT FF}

# ROUTING GRID
# The layers and capacities of the global route stage, with the incremental global route
# running, so that each net that the edits touch is marked for it.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$top_layer 0.05
# The edits, in the first session only.
if {!$rerouting} {
    global_route -start_incremental

    set block [ord::get_db_block]
    set changed_nets [dict create]
    set moved_cells [dict create]
    proc worst {pins property} {
        set worst 1e30
        foreach pin $pins {
            if {[catch {get_property $pin $property} slack]} {
                utl::error FLW 150 "No $property at [get_full_name $pin]: $slack"
            }
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }
    proc mark_nets {inst} {
        global changed_nets
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] 1
            }
        }
    }
    proc short_endpoints {kind margin} {
        global corners
        set names {}
        foreach corner $corners {
            foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $margin] {
                lappend names [get_full_name [get_property $path endpoint]]
            }
        }
        return [lsort -unique $names]
    }
    proc endpoint_object {name} {
        set pin [get_pins -quiet $name]
        return [expr {$pin eq "" ? [get_ports $name] : $pin}]
    }

    # HOLD
    # Up to three BUFx2 in series ahead of the data pin, the slowest flavour first, each kept only if
    # the endpoint gains hold and keeps the setup margin.
    set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
    set serial 0
    set hold_added 0
    set hold_left 0
    foreach name [short_endpoints min $hold_margin] {
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} continue
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        if {[[$db_inst getMaster] isBlock]} continue
        set iterm [$db_inst findITerm [get_property $endpoint lib_pin_name]]
        for {set count 0} {$count < 3 && [worst [list $endpoint] slack_min] < $hold_margin} {incr count} {
            set before [worst [list $endpoint] slack_min]
            set net [$iterm getNet]
            lassign [$db_inst getLocation] x y
            set kept ""
            foreach cell $delay_cells {
                set buffer_name last_eco_[incr serial]
                insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $buffer_name -net_name ${buffer_name}_net
                set new_net [$iterm getNet]
                foreach other [$new_net getITerms] {
                    if {[$other isOutputSignal]} {
                        set buffer [$other getInst]
                    }
                }
                if {[worst [list $endpoint] slack_min] > $before
                    && [worst [list $endpoint] slack_max] >= $setup_margin} {
                    set kept $buffer
                    break
                }
                $iterm disconnect
                $iterm connect $net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $new_net
            }
            if {$kept eq ""} break
            incr hold_added
            dict set moved_cells [$kept getName] 1
            mark_nets $kept
        }
        utl::info FLW 151 "Hold: $name at [format %.1f [worst [list $endpoint] slack_min]] ps after $count buffers."
        if {[worst [list $endpoint] slack_min] < $hold_margin} {
            incr hold_left
        }
    }

    # SETUP
    # On the worst path into each endpoint short of setup at SS, a buffer or inverter takes the next
    # stronger drive of its kind and flavour where the endpoint gains and the paths through the
    # driver of its input keep the setup margin or lose nothing.
    set drives {
        BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    }
    proc stronger {master} {
        global drives
        if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master - stem kind flavour]} {
            return {}
        }
        set list [dict get $drives $kind]
        set found {}
        foreach next [lrange $list [expr {[lsearch -exact $list $stem] + 1}] end] {
            if {[get_lib_cells -quiet */${next}_ASAP7_75t_$flavour] ne ""} {
                lappend found ${next}_ASAP7_75t_$flavour
            }
        }
        return $found
    }
    proc path_cells {endpoint} {
        set path [lindex [find_timing_paths -path_delay max -corner SS -to $endpoint] 0]
        set cells {}
        foreach point [get_property $path points] {
            set inst [get_cells -quiet -of_objects [get_pins -quiet [get_full_name [get_property $point pin]]]]
            if {$inst ne "" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
                lappend cells [get_full_name $inst]
            }
        }
        return $cells
    }
    set sized 0
    set setup_left 0
    foreach name [short_endpoints max $setup_margin] {
        set endpoint [endpoint_object $name]
        foreach cell [path_cells $endpoint] {
            if {[worst [list $endpoint] slack_max] >= $setup_margin} break
            set inst [get_cells $cell]
            set original [get_property $inst ref_name]
            set input [get_pins -of_objects $inst -filter "direction==input"]
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
            set output [get_pins -of_objects $inst -filter "direction==output"]
            set guard_before [worst $drivers slack_max]
            set hold_before [worst $output slack_min]
            set current $original
            foreach candidate [stronger $original] {
                set before [worst [list $endpoint] slack_max]
                replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
                set guard [worst $drivers slack_max]
                set hold [worst $output slack_min]
                if {[worst [list $endpoint] slack_max] > $before
                    && ($guard >= $setup_margin || $guard >= $guard_before)
                    && ($hold >= $hold_margin || $hold >= $hold_before)} {
                    set current $candidate
                    if {[worst [list $endpoint] slack_max] >= $setup_margin} break
                    continue
                }
                replace_cell $inst [lindex [get_lib_cells */$current] 0]
                break
            }
            set now [get_property $inst ref_name]
            if {$now ne $original} {
                incr sized
                set db_inst [sta::sta_to_db_inst $inst]
                dict set moved_cells [$db_inst getName] 1
                mark_nets $db_inst
                utl::info FLW 152 "Setup: $cell from $original to $now, $name at [format %.1f [worst [list $endpoint] slack_max]] ps."
            }
        }
        if {[worst [list $endpoint] slack_max] < $setup_margin} {
            incr setup_left
            utl::warn FLW 153 "Setup: $name stays at [format %.1f [worst [list $endpoint] slack_max]] ps."
        }
    }
    utl::info FLW 154 "Last ECO: $hold_added hold buffers, $hold_left endpoints short of hold; $sized cells sized up, $setup_left endpoints short of setup."

    # PLACEMENT
    # Only the new and resized cells move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_cells [$inst getName]]} {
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
    # The touched nets lose their wires and get new guides, and the router routes them around the
    # wires that stay.
    dict for {name -} $changed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
if {$rerouting || [dict size $changed_nets]} {
    eco_detailed_route last_eco $build/last_eco_drc.rpt 15
}
set violations 0
if {[file exists $build/last_eco_drc.rpt]} {
    set report [open $build/last_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
if {$violations} {
    utl::warn FLW 155 "$violations routing violations after the last ECO, see $build/last_eco_drc.rpt."
}
check_antennas -report_file $build/last_eco_antennas.rpt
global_connect
check_supplies
check_macros
save_stage last_eco

# TIMING
# On the extracted wires of the new route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/last_eco.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/last_eco.spef
}
report_stage last_eco {SS TT FF}
