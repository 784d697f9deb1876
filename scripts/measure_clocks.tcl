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
# Extracted from the routed wires, or estimated from the placement before routing.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set wires "extracted wires"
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
