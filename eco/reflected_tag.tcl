source flow/open.tcl

# FROZEN DATABASE
# The routed partition, or its placement while no route exists: a placed start database gets
# the logic edit and its placement only.
read_db $::env(ECO_FROM)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ROUTING GRID
# The layers and capacities of the global route stage.
if {$routed} {
    set_routing_layers -signal $min_layer-$partition_top_layer -clock M4-$partition_top_layer
    set_global_routing_layer_adjustment $min_layer-$partition_top_layer 0.25
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4-$partition_top_layer 0.05
    global_route -start_incremental
}

# LOGIC EDIT
# New cells, pins moved to new nets and threshold swaps, as eco/logic_edit.py found them. Every
# net that gains or loses a pin is rerouted.
proc edit_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
set changed_nets [dict create]
set new_cells {}
set near_cells [dict create]
set moved 0
set swapped 0
set edit [open $build/logic_edit.txt]
foreach line [split [string trim [read $edit]] "\n"] {
    set pins [lassign $line kind name]
    switch $kind {
        cell {
            set pins [lassign $pins master near]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            if {$near ne "-"} {
                dict set near_cells $inst [$block findInst $near]
            }
            foreach {pin net_name} $pins {
                [$inst findITerm $pin] connect [edit_net $net_name]
                dict set changed_nets $net_name 1
            }
            lappend new_cells $inst
        }
        pin {
            lassign $pins pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            dict set changed_nets [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect [edit_net $net_name]
            dict set changed_nets $net_name 1
            incr moved
        }
        swap {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $pins 0]]
            incr swapped
        }
    }
}
close $edit
global_connect
check_supplies
utl::info FLW 130 [format "ECO: %d cells added, %d swapped, %d pins moved, %d nets changed." \
    [llength $new_cells] $swapped $moved [dict size $changed_nets]]

# PLACEMENT
# A copy of a compare gate starts at its original. Every other new cell goes to the middle of the
# placed pins that it connects to, and one that meets only other new cells waits for them.
dict for {inst original} $near_cells {
    $inst setLocation {*}[$original getLocation]
    $inst setPlacementStatus PLACED
}
set unplaced {}
foreach inst $new_cells {
    if {![dict exists $near_cells $inst]} {
        lappend unplaced $inst
    }
}
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        } else {
            lappend waiting $inst
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        utl::error FLW 134 "No placed neighbour for [llength $waiting] new cells."
    }
    set unplaced $waiting
}

# ROOM IN THE FILL
# Fill covers every free site of the routed partition. For each new cell, the fill cells of the
# nearest run of them that is wide enough, within three rows, are removed and the cell takes
# their place. The final stage fills what is left of the gap, and no other cell moves.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fill $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set cleared 0
foreach inst $new_cells {
    if {![dict size $fill]} break
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y cells} $fill {
        if {abs($y - $target_y) > 3 * $row_height} continue
        set run_start ""
        set run_end ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell start end
            if {$run_end ne $start} {
                set run_start $start
            }
            set run_end $end
            if {$run_end - $run_start < $width} continue
            set x [expr {min(max($target_x, $run_start), $run_end - $width)}]
            set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
            set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 132 "No room in the fill near [$inst getName]."
    }
    lassign $best - x y
    set kept {}
    foreach cell [dict get $fill $y] {
        lassign $cell start end filler
        if {$start < $x + $width && $end > $x} {
            odb::dbInst_destroy $filler
            incr cleared
        } else {
            lappend kept $cell
        }
    }
    dict set fill $y $kept
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
}
utl::info FLW 133 "ECO: $cleared fill cells removed for the new cells."

# Only the new cells move in legalisation.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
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
# The changed nets lose their wires and get new guides, and the router routes them around the
# wires that stay. Fifteen passes bound the run, as in the eco_route stage.
if {$routed} {
    dict for {name -} $changed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/logic_eco_drc.rpt -verbose 1 -droute_end_iter 15
    set violations 0
    if {[file exists $build/logic_eco_drc.rpt]} {
        set report [open $build/logic_eco_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    if {$violations} {
        utl::warn FLW 131 "$violations routing violations, see $build/logic_eco_drc.rpt."
    }
    check_antennas -report_file $build/logic_eco_antennas.rpt
}
save_stage logic_eco
