set models $::env(MODELS)
set work $::env(WORK)
set root [file normalize [file dirname [info script]]/..]
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

set time_limit 1800                     ;# seconds for each simulation

# VIEWS
# The RTL of both levels, and the synthesized netlists of both with the slice's inside the top.
set views [dict create \
    rtl $::env(RTL_FILES) \
    synth [list $::env(SLICE_SYNTH) $::env(TOP_SYNTH)]]

foreach file [concat $models {*}[dict values $views]] {
    if {![file exists $file]} {
        puts "MISS no file $file"
        exit 2
    }
}
file mkdir $work

# SRAM MODEL
# The kit's model ORs each write into the old word. The scratch copy writes the word, as the
# macro does, and leaves out the specify block, which Icarus cannot parse.
set sram [open $::env(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v]
set text [read $sram]
close $sram
if {![regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $text {mem[addr_in] <= wd_in;} text]} {
    puts "MISS the kit's SRAM model no longer has the ORed write"
    exit 2
}
if {![regsub {\n\s*specify\n.*\n\s*endspecify\n} $text "\n" text]} {
    puts "MISS no specify block in the kit's SRAM model"
    exit 2
}
set sram [open $work/fakeram_256x128.v w]
puts -nonewline $sram $text
close $sram

# SIMULATIONS
dict for {view files} $views {
    set sources [list $models $root/tests/cases/clock_gate_cells.v $work/fakeram_256x128.v {*}$files $root/tests/cases/reset_bench.sv]
    if {[catch {exec iverilog -g2012 -o $work/$view.vvp -s reset_bench {*}$sources >& $work/${view}_build.log}]} {
        miss "$view: the bench does not build, see $work/${view}_build.log"
        continue
    }
    set started [clock seconds]
    if {[catch {exec timeout $time_limit vvp -n $work/$view.vvp > $work/$view.log 2>@1} message]} {
        miss "$view: the simulation stopped ($message), see $work/$view.log"
        continue
    }
    set seconds [expr {[clock seconds] - $started}]

    set summary ""
    set log [open $work/$view.log]
    while {[gets $log line] >= 0} {
        if {[regexp {^reset_bench: (\d+) core samples, (\d+) register samples, (\d+) unknown, (\d+) unknown before the defined edge$} $line - core register unknown early]} {
            set summary [list $core $register $unknown $early]
        } elseif {[regexp {^unknown (\S+) = (\S+) at (\d+) ps \((.*)\)$} $line - name value time phase]} {
            puts "  $view: $name is $value at $time ps, $phase"
        } elseif {![regexp {\$finish called at} $line]} {
            miss "$view: unparsed line in $work/$view.log: $line"
        }
    }
    close $log

    if {$summary eq ""} {
        miss "$view: the bench did not finish"
        continue
    }
    lassign $summary core register unknown early
    set figures "$view: $unknown unknown control outputs in $core core and $register register samples after reset, $seconds s"
    if {$unknown || !$core || !$register} {
        miss $figures
    } elseif {!$early} {
        miss "$view: desc_ready was never unknown before reset, so the start was not unknown"
    } else {
        puts "PASS $figures (desc_ready unknown in the $early cycles before)"
    }
}

if {$misses} {
    puts "reset_sim: $misses misses"
    exit 1
}
puts "reset_sim: no control output unknown after reset"
