source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/eco_droute.tcl

# CLOCK SKEW ECO ON THE ROUTED DATABASE
# Many of the setup misses at SS after the ECO route are clock skew: on the partition of cd19a67
# the worst path, u_walker/record[132] to walk_job_old[35], was captured 107 ps earlier than it
# was launched, against a 35.9 ps miss (slice-eco-route-8). Here a register whose data arrives
# late gets a buffer of its own on its clock pin, which clocks it later, where every path that
# it launches keeps its setup margin and every path that it captures its hold margin at each
# corner. Sign-off holds registers on port paths within 5% of the period of the mean arrival, so
# such a register is clocked later only while it stays 10 ps inside that window at every corner.
# The new buffers take free sites near their registers, no other cell moves, and only the clock
# nets that they split are routed again. The threshold voltage ECO follows on this stage's
# database.
# A new session after DRT-1231 reads the database that the stopped one left, and routes only
# (flow/eco_stage.sh).
set rerouting [info exists ::env(ECO_REROUTE)]
read_db [expr {$rerouting ? "$build/skew_eco_preroute.odb" : "$build/eco_route.odb"}]
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/eco_route.spef
}
read_sdc_strict flow/sdc/${design}_func.sdc
if {!$rerouting} {
    report_stage skew_eco_before {SS TT FF}
}

# MARGINS
# Setup as in the threshold voltage ECO. Hold inside the partition read 4 to 6 ps worse in flat
# timing than alone, so a register clocked later keeps 10 ps of hold at its inputs.
set setup_margin 5
set hold_margin 10
set corners {SS TT FF}

proc slack_through {pins kind corner} {
    set worst 1e30
    foreach pin $pins {
        set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $pin] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
proc register_data_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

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

    # CANDIDATES
    # The endpoints short of the setup margin, listed before any further search, since a new search
    # frees the paths of the last one. A candidate is a standard-cell register whose data pin is the
    # endpoint and which is on no port path.
    set block [ord::get_db_block]
    set short {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend short [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    utl::info FLW 140 "[llength $short] endpoints short of $setup_margin ps of setup at SS."

    proc register_pins {inst} {
        set clock ""
        set data {}
        set out {}
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                lappend out $pin
            } elseif {$direction eq "input"} {
                if {[get_property $pin is_register_clock]} {
                    set clock $pin
                } else {
                    lappend data $pin
                }
            }
        }
        return [list $clock $data $out]
    }
    proc worst {pins property} {
        set worst 1e30
        foreach pin $pins {
            if {[catch {get_property $pin $property} slack]} {
                utl::error FLW 146 "No $property at [get_full_name $pin]: $slack"
            }
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }
    # A register on a port path: a port among the start points of its data pins' fan-in or among the
    # end points of its outputs' fan-out. The fan-in also reaches the clock ports through the
    # launching registers, which do not count, and every scan register's enable pin reaches the scan
    # enable port, which the sign-off modes hold constant.
    set port_names [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set port_names [get_full_name $port] 1
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict unset port_names [get_full_name $source]
        }
    }
    proc port_register {data out} {
        global port_names
        set ends {}
        foreach pin $data {
            if {[get_property $pin lib_pin_name] eq "SE"} continue
            lappend ends {*}[get_fanin -to $pin -startpoints_only -flat]
        }
        foreach pin $out {
            lappend ends {*}[get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end $ends {
            if {[dict exists $port_names [get_full_name $end]]} {
                return 1
            }
        }
        return 0
    }

    # PORT REGISTER WINDOW
    # Each clock's mean register arrival at each corner (s), and the latest arrival that a port
    # register may take.
    set port_window 10
    set clock_means [dict create]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name - means
        dict set clock_means $name $means
        set period [get_property $clock period]
        dict set clock_latest $name [expr {(0.05 * $period - $port_window) * 1e-12}]
    }
    proc arrivals {pin} {
        sta::worst_slack_cmd max
        return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    }
    proc inside_port_window {pin} {
        global clock_means clock_latest
        dict for {clock corners} [arrivals $pin] {
            if {![dict exists $clock_means $clock]} {
                return 0
            }
            dict for {corner time} $corners {
                set mean [dict get $clock_means $clock $corner]
                if {$time - $mean > [dict get $clock_latest $clock]} {
                    return 0
                }
            }
        }
        return 1
    }
    proc port_register_early {pin} {
        global clock_means
        set times [arrivals $pin]
        if {![dict size $times]} {
            return 0
        }
        dict for {clock corners} $times {
            if {![dict exists $clock_means $clock]} {
                return 0
            }
            dict for {corner time} $corners {
                if {$time >= [dict get $clock_means $clock $corner]} {
                    return 0
                }
            }
        }
        return 1
    }

    # DELAY BUFFERS
    # Up to three BUFx2 in series between the register and its leaf net, each about 23 ps at SS and
    # 13 ps at FF in RVT, 19 and 11 in LVT, 15 and 9 in SLVT on one clock pin. Each step tries the
    # slowest flavour first. A buffer is kept only if the register's data pins keep the hold margin
    # at every corner and its outputs the setup margin; otherwise it is taken out again and the next
    # faster flavour tried.
    set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
    set most 3
    set added {}
    set changed_nets [dict create]
    set registers 0
    set skipped_port 0
    set left 0
    set serial 0
    proc undo_buffer {buffer iterm} {
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
    proc net_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return NULL
    }
    foreach item $short {
        lassign $item name slack
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} continue
        set inst [get_cells -of_objects $endpoint]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} continue
        lassign [register_pins $inst] clock_pin data out
        if {$clock_pin eq ""} continue
        set on_port [port_register $data $out]
        if {$on_port && ![port_register_early $clock_pin]} {
            incr skipped_port
            continue
        }
        set clock_iterm [$db_inst findITerm [get_property $clock_pin lib_pin_name]]
        set count 0
        while {$count < $most && [worst [list $endpoint] slack_max] < $setup_margin} {
            set leaf [[$clock_iterm getNet] getName]
            lassign [$db_inst getLocation] x y
            set buffer ""
            foreach delay_cell $delay_cells {
                set buffer_name skew_eco_[incr serial]
                insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $buffer_name -net_name ${buffer_name}_clock
                set buffer [net_driver [$clock_iterm getNet]]
                if {[worst $data slack_min] >= $hold_margin && [worst $out slack_max] >= $setup_margin
                    && (!$on_port || [inside_port_window $clock_pin])} {
                    break
                }
                undo_buffer $buffer $clock_iterm
                set buffer ""
            }
            if {$buffer eq ""} break
            incr count
            lappend added [$buffer getName]
            dict set changed_nets $leaf 1
            dict set changed_nets [[$clock_iterm getNet] getName] 1
        }
        if {$count} {
            incr registers
            utl::info FLW 141 "$name: $count buffers, setup [format %.1f [worst [list $endpoint] slack_max]] ps, hold [format %.1f [worst $data slack_min]] ps."
        }
        if {[worst [list $endpoint] slack_max] < $setup_margin} {
            incr left
        }
    }
    utl::info FLW 142 "Clock skew ECO: [llength $added] buffers on $registers registers; $skipped_port port registers at or after the mean arrival left as they were; $left endpoints short of the setup margin."

    # HOLD BUFFERS
    # Hold repair put delay buffers on some paths that also carry setup, such as wb_tx_ready to
    # u_wb_tx/tx_data, where an HB4xp67 takes 113 ps at SS (slice-eco-route-8). On the worst path
    # into each endpoint still short of the setup margin, such a buffer becomes the fastest of
    # BUFx2, HB1xp67, HB2xp67 and HB3xp67 in its flavour that is no wider and keeps the hold margin
    # at every endpoint behind it. It keeps its place, and its two nets are routed again.
    set trimmed 0
    set trim_left 0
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
    set short {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend short [get_full_name [get_property $path endpoint]]
    }
    foreach name $short {
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
            set endpoint [get_ports $name]
        }
        foreach cell [path_cells $endpoint] {
            if {[worst [list $endpoint] slack_max] >= $setup_margin} break
            set inst [get_cells $cell]
            set db_inst [sta::sta_to_db_inst $inst]
            set master [$db_inst getMaster]
            if {![regexp {^HB[0-9]xp67_ASAP7_75t_(SL|L|R)$} [$master getName] - flavour]} continue
            set output [get_pins -of_objects $inst -filter "direction==output"]
            set before [worst [list $endpoint] slack_max]
            set kept ""
            foreach stem {BUFx2 HB1xp67 HB2xp67 HB3xp67} {
                set candidate [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
                if {$candidate eq "NULL" || [$candidate getName] eq [$master getName]} continue
                if {[$candidate getWidth] > [$master getWidth]} continue
                replace_cell $inst [lindex [get_lib_cells */[$candidate getName]] 0]
                if {[worst [list $output] slack_min] >= $hold_margin && [worst [list $endpoint] slack_max] > $before} {
                    set kept [$candidate getName]
                    break
                }
                replace_cell $inst [lindex [get_lib_cells */[$master getName]] 0]
            }
            if {$kept ne ""} {
                incr trimmed
                foreach iterm [$db_inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set changed_nets [$net getName] 1
                    }
                }
                utl::info FLW 144 "$cell from [$master getName] to $kept, $name at [format %.1f [worst [list $endpoint] slack_max]] ps."
            }
        }
        if {[worst [list $endpoint] slack_max] < $setup_margin} {
            incr trim_left
        }
    }
    utl::info FLW 145 "Hold buffers: $trimmed made faster; $trim_left endpoints short of the setup margin."

    # PLACEMENT
    # Only the new buffers move in legalisation.
    set new_names [dict create]
    foreach name $added {
        dict set new_names $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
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
    # The split clock nets lose their wires and get new guides, and the router routes them around
    # the wires that stay.
    dict for {name -} $changed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
if {$rerouting || [llength $added]} {
    eco_detailed_route skew_eco $build/skew_eco_drc.rpt 15
}
set violations 0
if {[file exists $build/skew_eco_drc.rpt]} {
    set report [open $build/skew_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
if {$violations} {
    utl::warn FLW 143 "$violations routing violations after the clock skew ECO, see $build/skew_eco_drc.rpt."
}
check_antennas -report_file $build/skew_eco_antennas.rpt
global_connect
check_supplies
check_macros
save_stage skew_eco

# TIMING
# On the extracted wires of the new route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/skew_eco.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/skew_eco.spef
}
report_stage skew_eco {SS TT FF}
