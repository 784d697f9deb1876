set level $::env(LEVEL)
set database $::env(DATABASE)
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}
proc microns {value} {
    return [expr {$value / 1000.0}]
}

# TARGETS
set utilization_limit 52.0              ;# partition utilization, %
set channel_limit 10.0                  ;# widest channel between macros, um
set slvt_limit 32.0                     ;# SLVT cells, % of the level's cells

if {![file exists $database]} {
    puts "MISS no database $database"
    exit 2
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
puts "layout of $level from $database"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Cells, taps and macros over the rows and macros, fill left out, as the floorplan check counts.
set used 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
}
foreach macro $macros {
    set box [$macro getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
# OUTLINE
# The die's box and the core's placeable area (rows and macros), as goals for later layouts.
puts [format "FIGURE outline: die %.3f x %.3f um (box), core %.0f um2 of rows and macros" \
    [microns [$die dx]] [microns [$die dy]] [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
if {$area == 0} {
    miss "no rows in $database"
} else {
    set utilization [expr {100.0 * $used / $area}]
    if {$level ne "sat_slice"} {
        puts [format "FIGURE utilization %.1f%% (no target at this level)" $utilization]
    } elseif {$utilization > $utilization_limit} {
        miss [format "utilization %.1f%% over %.0f%%" $utilization $utilization_limit]
    } else {
        puts [format "PASS utilization %.1f%% of %.0f%%" $utilization $utilization_limit]
    }
}

# CHANNELS
# Each macro's nearest facing macro to the east and to the north. The gap across the middle of
# the die between the slice's two macro rows is its band, and the one between the top's left and
# right slices is the spine. Both are logic regions, not channels.
set region_gap [dict get {sat_slice north sat_top east} $level]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set channels {}
foreach macro $macros {
    set box [$macro getBBox]
    set east ""
    set north ""
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set gap_x [expr {[$other_box xMin] - [$box xMax]}]
        set gap_y [expr {[$other_box yMin] - [$box yMax]}]
        if {$overlap_y > 0 && $gap_x >= 0 && ($east eq "" || $gap_x < [lindex $east 1])} {
            set east [list $other $gap_x [expr {[$box xMax] < $die_middle_x && $die_middle_x < [$other_box xMin]}]]
        }
        if {$overlap_x > 0 && $gap_y >= 0 && ($north eq "" || $gap_y < [lindex $north 1])} {
            set north [list $other $gap_y [expr {[$box yMax] < $die_middle_y && $die_middle_y < [$other_box yMin]}]]
        }
    }
    foreach neighbour [list $east $north] direction {east north} {
        if {$neighbour eq ""} continue
        lassign $neighbour other gap middle
        if {$middle && $direction eq $region_gap} continue
        lappend channels [list [microns $gap] [$macro getName] [$other getName]]
    }
}
if {[llength $macros] < 2} {
    miss "[llength $macros] macros, no channel to measure"
} else {
    set channels [lsort -real -decreasing -index 0 $channels]
    set wide 0
    foreach channel $channels {
        lassign $channel width from to
        if {$width > $channel_limit} {
            miss [format "channel of %.2f um between %s and %s" $width $from $to]
            incr wide
        }
    }
    if {!$wide && [llength $channels]} {
        lassign [lindex $channels 0] width from to
        puts [format "PASS %d channels, widest %.2f um between %s and %s, of %.0f um" [llength $channels] $width $from $to $channel_limit]
    } elseif {![llength $channels]} {
        miss "no channel found between [llength $macros] macros"
    }
}

# PIN SIDES
# The side of the die outline that each pin box touches.
set outline [$block getDieAreaPolygon]
set points [$outline getPoints]
set edges {}
for {set index 0} {$index < [$points size] - 1} {incr index} {
    set first [$points get $index]
    set second [$points get [expr {$index + 1}]]
    lappend edges [list [$first getX] [$first getY] [$second getX] [$second getY]]
}
proc side_of {box} {
    global edges die
    foreach edge $edges {
        lassign $edge x1 y1 x2 y2
        if {$y1 == $y2 && ([$box yMin] == $y1 || [$box yMax] == $y1)
            && [$box xMin] >= min($x1, $x2) && [$box xMax] <= max($x1, $x2)} {
            if {$y1 == [$die yMax]} {
                return top
            }
            if {$y1 == [$die yMin]} {
                return bottom
            }
            return notch
        }
        if {$x1 == $x2 && ([$box xMin] == $x1 || [$box xMax] == $x1)
            && [$box yMin] >= min($y1, $y2) && [$box yMax] <= max($y1, $y2)} {
            if {$x1 == [$die xMin]} {
                return left
            }
            if {$x1 == [$die xMax]} {
                return right
            }
            return "notch side"
        }
    }
    return none
}

# The partition faces the spine with every pin. At the top, ingress enters on the notch's top
# edge, verdicts leave on the top edge and AXI4-Lite enters on the left.
if {$level eq "sat_slice"} {
    set sides {* right}
} else {
    set sides {desc_* notch chunk_* notch verdict_* top axi_* left}
}
set wrong 0
set counted [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set side none
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set side [side_of $box]
        }
    }
    dict incr counted $side
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            if {$side ne $wanted} {
                if {$wrong < 10} {
                    miss "pin $name on the $side side, not $wanted"
                }
                incr wrong
            }
            break
        }
    }
}
if {$wrong} {
    miss "$wrong pins off their sides"
} else {
    puts "PASS pins on their sides ([join [lmap {side count} $counted {format "%s %d" $side $count}] {, }])"
}

# Each slice copy faces the spine with its pins in both orientations.
if {$level ne "sat_slice"} {
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "sat_slice"} continue
        set box [$macro getBBox]
        set facing [expr {[$box xMax] <= $die_middle_x ? [$box xMax] : [$box xMin]}]
        set away 0
        set pins 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            incr pins
            set pin_box [$iterm getBBox]
            if {[$pin_box xMin] != $facing && [$pin_box xMax] != $facing} {
                incr away
            }
        }
        set name [$macro getName]
        set orientation [$macro getOrient]
        if {$away || !$pins} {
            miss "$away of $pins pins of $name ($orientation) are not on its edge at x = [microns $facing] um"
        } else {
            puts "PASS $pins pins of $name ($orientation) on its spine-facing edge at x = [microns $facing] um"
        }
    }
}

# THRESHOLD FLAVOURS
# Every cell with a logic function, taps, fill and decap left out.
set flavours [dict create L 0 R 0 SL 0]
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - flavour]} {
        dict incr flavours $flavour
    } else {
        incr other
    }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $flavours]] + $other}]
if {$other} {
    miss "$other cells of no known threshold flavour"
}
if {!$cells} {
    miss "no cells in $database"
} else {
    set share [expr {100.0 * [dict get $flavours SL] / $cells}]
    set figures [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" $share $cells \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
    if {$share > $slvt_limit} {
        miss "$figures, over [format %.0f $slvt_limit]%"
    } else {
        puts "PASS $figures, of [format %.0f $slvt_limit]%"
    }
}

if {$misses} {
    puts "measure_layout: $level has $misses misses"
    exit 1
}
puts "measure_layout: $level meets its layout targets"
