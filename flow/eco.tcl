source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# TIMING ECO ON THE ROUTED DATABASE
# Setup, hold and slew repair on extracted parasitics, with only the new and changed cells
# placed. The changed nets get new global routes; the eco_route stage routes every signal net
# again in detail from the guides. The placement of the other cells stays as it was.
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF, as in the final
# stage. The repairs judge the nets that they change by wire load models (EST-0027), which give
# them no wire. Hold is repaired at TT as well, where sign-off found a scan input 1.7 ps short
# (layout of ef1b40a).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/eco_routed.spef
}
report_stage eco_routed {SS TT FF}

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

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# HOLD DELAY CELLS ON SETUP PATHS
# The tree stage's hold repair put two or three HB4 delay cells on some receive-port inputs.
# Legalised apart in the crowded strip inside the pins, each drives a long wire and takes 0.25
# to 0.3 ns at SS, so these ports missed setup by up to 100 ps, while their flops kept 140 to
# 180 ps of hold slack at FF (partition layout of ef1b40a). Where a failing setup path at SS
# passes two or more delay cells and its endpoint keeps over 100 ps of hold slack at FF, its
# delay cells are taken from the slowest: each becomes the fastest of a buffer and the smaller
# delay cells that keeps every path through it at least the hold margin below clear of hold at
# all three corners, or stays as it was. In slice-eco-3 the slowest cell alone became a buffer
# whatever its hold, and the worst three receive ports came out of the ECO 150 ps worse, behind
# HB4 cells that drove long wires at 0.47 to 0.61 ns of slew (slice-signoff-4). A swap never
# removes a cell: removed, the cell's nets would merge under the incremental global route,
# which then stops (GRT-0703).
report_checks -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
    -format full > $build/eco_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $build/eco_hold_ends.rpt
set hold_slack [dict create]
set report [open $build/eco_hold_ends.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - pin slack]} {
        dict set hold_slack $pin $slack
    }
}
close $report
set report [open $build/eco_setup_paths.rpt]
set paths [lrange [split [string map {"Startpoint: " \x01} [read $report]] \x01] 1 end]
close $report
set delay_cells [dict create]
foreach path $paths {
    set cells {}
    foreach {- delay cell} [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [\^v] (\S+)/Y \(HB[0-9]xp67_} $path] {
        lappend cells [list $cell $delay]
    }
    if {[llength $cells] < 2} continue
    if {![regexp -line {^\s+-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \([^)]*\)\n\s+-?[0-9.]+\s+data arrival time} $path - endpoint]} {
        utl::error FLW 98 "ECO: no endpoint pin in a setup path of $build/eco_setup_paths.rpt."
    }
    if {![dict exists $hold_slack $endpoint] || [dict get $hold_slack $endpoint] <= 100} continue
    foreach cell $cells {
        lassign $cell name delay
        if {![dict exists $delay_cells $name] || [dict get $delay_cells $name] < $delay} {
            dict set delay_cells $name $delay
        }
    }
}
set swap_hold_margin 15
set swapped [dict create]
set ordered {}
dict for {name delay} $delay_cells {
    lappend ordered [list $name $delay]
}
foreach entry [lsort -real -decreasing -index 1 $ordered] {
    set name [lindex $entry 0]
    set inst [get_cells $name]
    set original [get_property $inst ref_name]
    regexp {_ASAP7_75t_(\S+)$} $original - flavour
    set kept ""
    foreach candidate [list BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_$flavour HB2xp67_ASAP7_75t_$flavour \
        HB3xp67_ASAP7_75t_$flavour] {
        if {$candidate eq $original} break
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        if {[get_property [get_pins $name/Y] slack_min] >= $swap_hold_margin} {
            set kept $candidate
            break
        }
    }
    if {$kept eq ""} {
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
    } else {
        dict set swapped $name $kept
    }
}
set swap_counts [dict create]
dict for {name cell} $swapped {
    dict incr swap_counts $cell
}
utl::info FLW 99 "ECO: [llength $paths] failing setup paths pass [dict size $delay_cells] delay cells with hold to spare; [dict size $swapped] become faster cells ($swap_counts)."

# SRAM CLOCK BUFFERS
# Each SRAM's clock buffer stands beside the macro's clock pin. For the macros along the north
# and south core edges that is the outermost row, whose rail the grid feeds from one side only:
# the static drop there read 0.53% on VDD and 0.56% on VSS against the limit of 0.5%, and a
# tenth of that one row in (sign-off of the layout of ef1b40a). Four rows in, the drop still
# read 0.51% and 0.57% (slice-signoff-5): the buffer's current, 26 uA on VDD and 23 uA on VSS,
# ran along 3.5 to 4.7 um of the 18 nm M2 rail to the nearest M5 strap of its net, where cells
# elsewhere stand at most 2.7 um from one. Buffers within two rows of the core's edge move four
# rows inward, and every SRAM clock buffer moves across its row to straddle the nearest pair of
# VDD and VSS straps on M5 that lies clear of the macros and their halo.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [ord::microns_to_dbu 1.0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc m5_straps {block net_name} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    return $straps
}
set vdd_straps [m5_straps $block VDD]
set vss_straps [m5_straps $block VSS]
proc clear_of_macros {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}
# A buffer counts as an SRAM's only when it drives an SRAM's clock pin: the top's buffers at
# the partitions' clock pins carry the same suffix and stay where the clock stage put them.
proc drives_sram {inst} {
    global sram_master
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $sram_master} {
            return 1
        }
    }
    return 0
}
set inward {}
foreach inst [$block getInsts] {
    if {![string match *_clock_buffer [$inst getName]] || ![drives_sram $inst]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$y - [$core yMin] < 2 * $row_height} {
        set y [expr {$y + 4 * $row_height}]
    } elseif {[$core yMax] - ($y + $height) < 2 * $row_height} {
        set y [expr {$y - 4 * $row_height}]
    }
    set best ""
    foreach strap $vdd_straps {
        lassign $strap vdd_x strap_y0 strap_y1
        if {$strap_y0 > $y || $strap_y1 < $y + $height} continue
        set vss_x ""
        foreach other $vss_straps {
            lassign $other other_x other_y0 other_y1
            if {$other_y0 > $y || $other_y1 < $y + $height} continue
            if {$vss_x eq "" || abs($other_x - $vdd_x) < abs($vss_x - $vdd_x)} {
                set vss_x $other_x
            }
        }
        if {$vss_x eq "" || abs($vss_x - $vdd_x) > $width} continue
        set left [expr {($vdd_x + $vss_x - $width) / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        if {![clear_of_macros $macro_boxes $left $y [expr {$left + $width}] [expr {$y + $height}]]} continue
        if {$left < [$core xMin] || $left + $width > [$core xMax]} continue
        if {$best eq "" || abs($left - $x) < abs($best - $x)} {
            set best $left
        }
    }
    if {$best eq ""} {
        utl::error FLW 118 "ECO: no pair of M5 straps clear of the macros for [$inst getName]."
    }
    $inst setLocation $best $y
    lappend inward $inst
}
# The buffers hold their new places through legalisation, and the cells under them move aside.
set displaced [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $inward $inst] >= 0} continue
    set box [$inst getBBox]
    foreach buffer $inward {
        set target [$buffer getBBox]
        if {[$box xMin] < [$target xMax] && [$box xMax] > [$target xMin]
            && [$box yMin] < [$target yMax] && [$box yMax] > [$target yMin]} {
            dict set displaced [$inst getName] 1
        }
    }
}
utl::info FLW 110 "ECO: [llength $inward] SRAM clock buffers move onto the M5 straps, [dict size $displaced] cells aside."

# REPAIRS
# No buffer is removed, since a removal under the incremental global route stops it (GRT-0703).
# Setup repair had 28 endpoints left after 30 iterations (slice-eco-1), so it takes up to 60.
# Hold is repaired with a margin of 10 ps. With 5 ps, sign-off read -4.4 ps at FF on a receive
# port once its new buffers' wires were routed and extracted (slice-signoff-4). With 15 ps the
# repair added 2,543 buffers (slice-eco-4), against 98 with 5 ps, and the route that followed
# did not converge (slice-eco-route-2).
# Setup repair resizes and swaps threshold voltage only. Its rebuffering builds trees from the
# global routes, which on the partition's database of 3d34dad stopped the stage (RSZ-0074, a
# route found to 1 of the 3 pins of u_rsp_tx/_0036_); on earlier databases every such attempt
# had failed (RSZ-0075) and the repair had inserted no buffer (slice-eco-5).
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -max_iterations 60 -skip_buffer_removal -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_buffer_removal

# PLACEMENT
# Cells that the repairs left alone are locked while the new, resized and moved ones are
# legalised. The moved SRAM clock buffers hold their places.
proc legalise_changes {} {
    global before displaced inward
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        if {[dict exists $displaced $name]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $inward {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalise_changes

# The hold repair's buffers come after the slew repair and were judged with no wire. In
# slice-signoff-5 the two worst of the 13 pins over the slew limit were on them: hold33566, an
# HB1 put at the chunk_data[316] pin, drove 27 um at 0.61 ns and 25.8 fF, and the buffer that
# it fed saw 0.63 ns. Once they are legalised, every net is estimated from the placement, which
# replaces the extracted parasitics (an estimate kept from before the SPEF stopped the repair
# with EST-0104), and the slew and capacitance repair runs again, with the margins of the
# global route stage, since estimates read short of the routed wires. With a 10 ps margin it
# found nothing when this ECO ran on the database of slice-droute-6.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20
legalise_changes
check_placement -verbose
foreach inst $inward {
    lassign [$inst getLocation] x y
    if {$y - [$core yMin] < 2 * $row_height || [$core yMax] - ($y + [[$inst getMaster] getHeight]) < 2 * $row_height} {
        utl::warn FLW 111 "ECO: [$inst getName] is legalised back onto an outer row."
    }
}

# ROUTING
# Every net on a new, resized or moved cell loses its wires, and the global router gives it new
# guides.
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
utl::info FLW 95 "ECO: $changed cells new, resized or moved; [dict size $dirty] nets with new guides."
global_route -end_incremental

# The repaired database keeps its guides, and the eco_route stage routes it in a session of its
# own, so that a route can be run again without the repairs.
save_stage eco
