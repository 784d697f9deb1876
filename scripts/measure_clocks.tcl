source [file dirname [info script]]/../flow/settings.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
set corner $::env(CORNER)
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# The specification sets no bound on skew or insertion delay, so both are figures. A clock
# without a built tree, or one that reaches no register, cannot be measured and is a miss.
set clocks [dict get {sat_slice {clk} sat_top {clk clk_axi}} $level]

if {![file exists $database]} {
    puts "MISS no database $database"
    exit 2
}
read_db $database
set block [ord::get_db_block]

# CLOCK TREE
# Before the tree is built, every register hangs on the clock port's own net.
foreach clock $clocks {
    set net [[$block findBTerm $clock] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
            incr sinks
        }
    }
    if {$sinks > 16} {
        puts "MISS no clock tree on $clock in $database: $sinks clock pins on the port's net"
        exit 1
    }
}

# LIBERTY
# One corner in this session.
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib
if {$level eq "sat_top"} {
    read_liberty $::env(SLICE_BUILD)/sat_slice_$corner.lib
}

# PARASITICS
# Read from the final stage's SPEF of the corner where the layout is routed, or estimated from
# the placement before routing. Extracted again in this session (extract_parasitics with the
# kit's rules), the top's clock paths of the layout of 024b14d read about a quarter shorter
# than with that SPEF (u_reg_file/epoch_period[22] at 591.7 ps against 829.4 ps at SS), and
# sign-off's clocks check gave that register 780.5 ps without the 5% derate; the figures of
# that layout in runs/ before this change came from the shorter reading.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file dirname $database]/${level}_$corner.spef
    if {![file exists $spef]} {
        puts "MISS no parasitics $spef for the routed $database"
        exit 2
    }
    read_spef $spef
    set wires "parasitics of $spef"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
puts "clocks of $level at $corner from $database, $wires"

# INSERTION DELAY AND SKEW
# The late arrival of the rising edge at every register clock pin, from the clock port. Macro
# clock pins (SRAMs, slices) are given apart, against the registers' mean.
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || [string match *INF* $time]} continue
        lappend times $time
    }
    return $times
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins {*}[get_pins -quiet [$inst getName]/clk]
    }
}
foreach clock $clocks {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend registers $pin
        }
    }
    set macros {}
    foreach pin $macro_pins {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend macros $pin
        }
    }
    set times [arrivals $registers]
    if {![llength $times]} {
        miss "$clock reaches no register at $corner"
        continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "FIGURE %s at %s: insertion %.1f to %.1f ps (mean %.1f) over %d registers, skew %.1f ps between late arrivals" \
        $clock $corner $least $most $mean [llength $times] [expr {$most - $least}]]
    set macro_times [arrivals $macros]
    if {[llength $macro_times]} {
        set macro_least [tcl::mathfunc::min {*}$macro_times]
        set macro_most [tcl::mathfunc::max {*}$macro_times]
        puts [format "FIGURE %s at %s: %d macro clock pins at %.1f to %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
            $clock $corner [llength $macro_times] $macro_least $macro_most [expr {$macro_least - $mean}] [expr {$macro_most - $mean}]]
    }
}

if {$misses} {
    puts "measure_clocks: $level has $misses misses at $corner"
    exit 1
}
puts "measure_clocks: $level measured at $corner"
