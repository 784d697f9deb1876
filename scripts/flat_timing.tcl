source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set reports $::env(REPORTS)
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# TARGETS
# Setup is judged at the slow corner and hold at the fast one, with no margin.
set slack_limit 0.0
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set slices {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY}

foreach file [list $top_netlist $slice_netlist] {
    if {![file exists $file]} {
        puts "MISS no netlist $file"
        exit 2
    }
}

# LIBERTY
# Cells first, so that the session's units are ps and fF.
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib

# NETLISTS
# One slice netlist serves all four copies. The mirrored copies differ from the others only in
# their parasitics at the top.
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design sat_top} message]} {
    puts "MISS sat_top does not link: $message"
    exit 2
}
foreach {slice orientation} $slices {
    if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] ref_name] ne "sat_slice"} {
        puts "MISS no sat_slice instance $slice"
        exit 2
    }
}

# PARASITICS
# The extracted SPEF of each level, the slice's once for each copy. The placed netlists have
# none, so their figures leave out every wire.
proc read_parasitics {} {
    global slices
    read_spef $::env(TOP_SPEF)
    foreach {slice orientation} $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}
set parasitics [info exists ::env(TOP_SPEF)]
if {$parasitics} {
    foreach file [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
        if {![file exists $file]} {
            puts "MISS no parasitics $file"
            exit 2
        }
    }
    read_parasitics
    set wires "extracted parasitics"
} else {
    set wires "no parasitics"
}

# CONSTRAINTS
# The top's functional SDC, with the test ports held as sign-off holds them. Clocks propagate
# once the tree is built.
if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks"
}
set ::env(SIGNOFF_MODE) func
read_sdc flow/sdc/sat_top_func.sdc
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# The SDC's port loads take effect on annotated nets only once the SPEF is read again.
if {$parasitics} {
    read_parasitics
}
puts "flat timing at $corner: [llength [get_cells -hierarchical *]] instances, $wires, $clocks"

# WHOLE DESIGN
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${check}_$corner.rpt
set figures [format "%s WNS %.1f ps, TNS %.1f ns at %s" $check $worst [expr {$total / 1000.0}] $corner]
if {$worst < $slack_limit} {
    miss $figures
} else {
    puts "PASS $figures"
}

# PARTITION BOUNDARY
# The worst functional path into and out of each copy through its pins, and the worst through
# the scan pins of any copy, which the functional mode times too.
file delete $reports/${check}_${corner}_boundary.rpt
proc boundary {pins label} {
    global side check slack_limit reports corner
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        miss "no $check path $label"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $side -through $pins -digits 1 >> $reports/${check}_${corner}_boundary.rpt
    set figures [format "%s %.1f ps %s, %s to %s" $check $slack $label $start $end]
    if {$slack < $slack_limit} {
        miss $figures
    } else {
        puts "PASS $figures"
    }
}
set test_pins {scan_en test_mode scan_in* scan_out*}
set scan {}
foreach {slice orientation} $slices {
    foreach {direction through} {input into output "out of"} {
        set pins {}
        foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == $direction"] {
            set name [get_property $pin name]
            set test 0
            foreach pattern $test_pins {
                if {[string match $pattern $name]} {
                    set test 1
                }
            }
            if {$test} {
                lappend scan $pin
            } else {
                lappend pins $pin
            }
        }
        boundary $pins "$through $slice ($orientation)"
    }
}
boundary $scan "through the slices' test pins"

if {$misses} {
    puts "flat_timing: $misses misses at $corner"
    exit 1
}
puts "flat_timing: $check met at $corner"
