set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sat_slice"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/place.odb"}]
set misses 0

# OPEN ITEMS
# A miss whose key stands in signoff/pending is printed as open and does not fail the check.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line - key reason]} {
            dict set pending $key $reason
        }
    }
    close $file
}

proc miss {message {key ""}} {
    global misses pending level
    if {$key ne "" && [dict exists $pending ${level}_$key]} {
        puts "OPEN $message (signoff/pending: ${level}_$key)"
        return
    }
    puts "MISS $message"
    incr misses
}
proc pass {message} {
    puts "pass $message"
}
proc microns {value} {
    return [expr {$value / 1000.0}]
}

# TARGETS
set utilization_limit [dict get {sat_slice 52.0 sat_top 100.0} $level]
set keep_out_limit 10.0
set chains [dict get {sat_slice {0 1 2 3} sat_top {16 17}} $level]
set signal_layers [dict get {sat_slice {M1 M2 M3 M4 M5 M6} sat_top {M1 M2 M3 M4 M5 M6 M7}} $level]
set supply_top [dict get {sat_slice M6 sat_top M9} $level]

if {![file exists $database]} {
    puts "MISS no placed database $database"
    exit 2
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement figure counts them.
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
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach macro $macros {
    set box [$macro getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / $area}]
if {$utilization > $utilization_limit} {
    miss [format "utilization %.1f%% over %.0f%%" $utilization $utilization_limit] floorplan_utilization
} else {
    pass [format "utilization %.1f%%" $utilization]
}

# MACROS
# Placement, orientation and row of each macro or slice.
proc macro_at {name orientation edge} {
    global block core
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "no instance $name"
        return
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        miss "$name is [$inst getOrient], not $orientation"
    }
    if {![$inst isFixed]} {
        miss "$name is not fixed"
    }
    set gap [dict get [list \
        north [expr {[$core yMax] - [$box yMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] \
        west [expr {[$box xMin] - [$core xMin]}] \
        east [expr {[$core xMax] - [$box xMax]}]] $edge]
    if {$gap < 0 || $gap > 10000} {
        miss "$name is [microns $gap] um from the core's $edge edge"
    }
}
if {$level eq "sat_slice"} {
    set rows {north MY u_home/* south R180 u_index/*}
    foreach {edge orientation pattern} $rows {
        set row {}
        foreach macro $macros {
            if {[string match $pattern [$macro getName]]} {
                lappend row [list [lindex [$macro getLocation] 0] $macro]
            }
        }
        if {[llength $row] != 4} {
            miss "[llength $row] macros match $pattern, not 4"
            continue
        }
        set before $misses
        set previous ""
        foreach entry [lsort -integer -index 0 $row] {
            set macro [lindex $entry 1]
            macro_at [$macro getName] $orientation $edge
            if {$previous ne ""} {
                set channel [microns [expr {[[$macro getBBox] xMin] - [[$previous getBBox] xMax]}]]
                if {$channel <= 0 || $channel > $keep_out_limit} {
                    miss "channel of $channel um west of [$macro getName]"
                }
            }
            set previous $macro
        }
        if {$misses == $before} {
            pass "$pattern in a row along the $edge edge, $orientation"
        }
    }
} else {
    set before $misses
    foreach {name orientation horizontal vertical} {
        u_slice0 R0 west south
        u_slice1 R0 west north
        u_slice2 MY east south
        u_slice3 MY east north
    } {
        macro_at $name $orientation $horizontal
        macro_at $name $orientation $vertical
    }
    if {$misses == $before} {
        pass "slices at their corners and orientations"
    }
}

# KEEP-OUTS
# Placement blockages and the rows cut around each macro. A blockage that no row reaches, such
# as the one that the floorplan puts over the top's notch, keeps nothing out.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set reached 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]
            && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            set reached 1
            break
        }
    }
    set width [microns [expr {min([$box getDX], [$box getDY])}]]
    if {$reached && $width > $keep_out_limit} {
        miss "blockage $width um wide"
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set nearest 1e9
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMin] >= [$box xMax]} {
            set nearest [expr {min($nearest, [$row_box xMin] - [$box xMax])}]
        }
    }
    if {$nearest < 1e9 && [microns $nearest] > $keep_out_limit} {
        miss "rows start [microns $nearest] um east of [$macro getName]"
    }
}
pass "keep-outs checked"

# PINS
# Side, span and layer of every pin.
proc pin_box {port} {
    set pins [$port getBPins]
    if {![llength $pins]} {
        return ""
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}
set pin_misses 0
set signal_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    incr signal_pins
    set box [pin_box $port]
    if {$box eq ""} {
        miss "port $name has no pin"
        incr pin_misses
        continue
    }
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    # The notch and the spine are the die's middle fifth
    set die_width [microns [$die dx]]
    set spine_left [expr {0.4 * $die_width}]
    set spine_right [expr {0.6 * $die_width}]
    if {$level eq "sat_slice"} {
        set fits [expr {[$box xMax] == [$die xMax] && $y >= 124.0 && $y <= 232.0 && $layer in {M4 M6}}]
    } elseif {[string match desc_* $name] || [string match chunk_* $name]} {
        set fits [expr {[$box yMin] == 121500 && $x > $spine_left && $x < $spine_right && $layer in {M5 M7}}]
    } elseif {[string match verdict_* $name]} {
        set fits [expr {[$box yMax] == [$die yMax] && $x > $spine_left && $x < $spine_right && $layer in {M5 M7}}]
    } elseif {[string match axi_* $name]} {
        set fits [expr {[$box xMin] == [$die xMin] && $y > 239.0 && $y < 247.1 && $layer in {M4 M6}}]
    } else {
        set fits [expr {[$box yMax] == [$die yMax] && $x > 0.35 * $die_width && $x < 0.65 * $die_width && $layer in {M5 M7}}]
    }
    if {!$fits} {
        miss "pin $name at ($x, $y) on $layer"
        incr pin_misses
    }
}
if {!$pin_misses} {
    pass "$signal_pins pins on their sides and layers"
}

# LAYERS
# No pin or supply wire above the level's layers.
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel]} {
                miss "supply wire of [$net getName] on $layer"
                break
            }
        }
    }
}
foreach port [$block getBTerms] {
    set box [pin_box $port]
    if {$box ne "" && [$port getSigType] ni {POWER GROUND} && [[$box getTechLayer] getName] ni $signal_layers} {
        miss "pin [$port getName] on [[$box getTechLayer] getName]"
    }
}
pass "layers checked"

# SCAN CHAINS
# Each chain runs from its scan_in port through SI and QN, and through repair buffers, to its
# scan_out port. Every scan flop lies on exactly one chain, and the level's own chains differ
# in length by one flop at most.
proc next_stage {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop [$iterm getInst]]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return [list port [$port getName]]
            }
        }
    }
    return {}
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set seen 0
foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_in\[$chain\] drives nothing"
        continue
    }
    set length 0
    set stage [next_stage [$port getNet]]
    while {[lindex $stage 0] eq "flop" && $length <= $scan_flops} {
        incr length
        set last [lindex $stage 1]
        set stage [next_stage [[$last findITerm QN] getNet]]
    }
    if {[lindex $stage 0] ne "port" || [lindex $stage 1] ne "scan_out\[$chain\]"} {
        miss "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
        continue
    }
    if {[string match */u_stage1 [$last getName]]} {
        miss "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
    incr seen $length
}
if {[llength $lengths] == [llength $chains]} {
    if {$level eq "sat_slice" && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        miss "chain lengths $lengths are not balanced"
    }
    if {$seen != $scan_flops} {
        miss "chains hold $seen of $scan_flops scan flops"
    } else {
        pass "[llength $chains] chains of $lengths flops"
    }
}

if {$misses} {
    puts "check_floorplan: $level has $misses misses"
    exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
