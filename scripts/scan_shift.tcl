set top_netlist $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set models $::env(MODELS)
set work $::env(WORK)
set root [file normalize [file dirname [info script]]/..]
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# CHAINS
# Slice n carries top chains 4n to 4n+3. The top's own are 16 on clk and 17 on clk_axi.
set slice_chains {u_slice0 {0 1 2 3} u_slice1 {4 5 6 7} u_slice2 {8 9 10 11} u_slice3 {12 13 14 15}}
set top_chains {16 17}
set chain_count 18
set window 512                          ;# bits that must come out past the longest chain
set time_limit 10800                    ;# seconds for the simulation

foreach file [list $top_netlist $slice_netlist $models] {
    if {![file exists $file]} {
        puts "MISS no file $file"
        exit 2
    }
}
file mkdir $work

# SCAN FLOPS
proc scan_flops {netlist} {
    set count 0
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*SDFH\w+\s} $line]} {
            incr count
        }
    }
    close $file
    return $count
}
set slice_flops [scan_flops $slice_netlist]
set top_flops [scan_flops $top_netlist]
if {!$slice_flops || !$top_flops} {
    puts "MISS no scan flops: $slice_flops in the slice, $top_flops at the top"
    exit 2
}

# The longest chain that can be found is the level's balanced share for the slice and every
# scan flop of the top's own logic, which both of its chains share.
set longest [expr {max(($slice_flops + 3) / 4, $top_flops)}]
set cycles [expr {$longest + $window}]
puts "scan shift on $top_netlist with $slice_netlist: $slice_flops scan flops in the slice, $top_flops at the top, $cycles cycles"

# SIMULATION
# Icarus with the cell models from the Liberty, the project's own clock gate model and an SRAM
# stand-in with the macro's ports, since the SRAMs' contents play no part in a shift.
set sources [list $models $root/tests/cases/clock_gate_cells.v $root/tests/cases/sram_shift_stub.v \
    $slice_netlist $top_netlist $root/tests/cases/scan_shift_bench.sv]
if {[catch {exec iverilog -g2012 -o $work/scan.vvp -s scan_shift_bench {*}$sources >& $work/build.log}]} {
    puts "MISS the bench does not build, see $work/build.log"
    exit 2
}
set failed [catch {exec timeout $time_limit vvp -n $work/scan.vvp +cycles=$cycles +streams=$work/streams.txt > $work/run.log 2>@1} message]
if {$failed} {
    puts "MISS the simulation stopped ($message), see $work/run.log"
    exit 2
}

# RESULTS
set finished 0
set log [open $work/run.log]
while {[gets $log line] >= 0} {
    if {[regexp {^scan_shift_bench: done after (\d+) cycles$} $line]} {
        set finished 1
    } elseif {![regexp {\$finish called at} $line]} {
        miss "unparsed line in $work/run.log: $line"
    }
}
close $log
if {!$finished} {
    puts "MISS the bench did not finish, see $work/run.log"
    exit 2
}

# DELAYS
# Each chain's first bits driven are looked for in what came out, straight or inverted, since
# every SDFH inverts. The whole stream must then follow at that delay.
set seen [lrepeat $chain_count ""]
set sent [lrepeat $chain_count ""]
set lines 0
set streams [open $work/streams.txt]
while {[gets $streams line] >= 0} {
    if {![regexp {^([01xz]{18}) ([01]{18})$} $line - outputs inputs]} {
        puts "MISS unparsed line [expr {$lines + 1}] in $work/streams.txt: $line"
        exit 2
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lset seen $chain [lindex $seen $chain][string index $outputs [expr {17 - $chain}]]
        lset sent $chain [lindex $sent $chain][string index $inputs [expr {17 - $chain}]]
    }
    incr lines
}
close $streams
if {$lines != $cycles} {
    puts "MISS $lines cycles in $work/streams.txt, not $cycles"
    exit 2
}

set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out [lindex $seen $chain]
    set in [lindex $sent $chain]
    set found 0
    foreach polarity {straight inverted} {
        set expected $in
        if {$polarity eq "inverted"} {
            set expected [string map {0 1 1 0} $in]
        }
        set delay [string first [string range $expected 0 [expr {$window - 1}]] $out]
        if {$delay < 0} continue
        set found 1
        if {[string range $out $delay end] ne [string range $expected 0 end-$delay]} {
            miss "chain $chain: the stream breaks after $delay cycles ($polarity)"
        } else {
            dict set lengths $chain [list $delay $polarity]
        }
        break
    }
    if {!$found} {
        miss "chain $chain: the stream does not come out within [expr {$cycles - $window}] cycles"
    }
}

# CHAIN LENGTHS
# Each copy's four chains together hold every scan flop of the slice, and the top's two hold
# every scan flop of its own logic.
proc judge {name chains flops} {
    global lengths
    set found {}
    set total 0
    foreach chain $chains {
        if {![dict exists $lengths $chain]} {
            miss "no length for chain $chain"
            return
        }
        lassign [dict get $lengths $chain] length polarity
        lappend found "$chain: $length $polarity"
        incr total $length
    }
    set figures "$name chains [join $found {, }], $total of $flops scan flops"
    if {$total != $flops} {
        miss $figures
    } else {
        puts "PASS $figures"
    }
}
dict for {slice chains} $slice_chains {
    judge $slice $chains $slice_flops
}
judge "top" $top_chains $top_flops

if {$misses} {
    puts "scan_shift: $misses misses"
    exit 1
}
puts "scan_shift: every chain shifts"
