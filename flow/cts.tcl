source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

read_db $build/place.odb
read_libraries {SS FF}
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# CLOCK WIRES
# The tree is routed on M4 to M6. The platform's clock estimate of 51 ohm/um is far above M5's
# 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well ahead of the
# flops, and hold repair would pay for it. Their clock pins leave the tree until it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_flavours 0]
# Dummy loads stay out: with both corners loaded the builder finds no layout for its dummy
# inverter (CTS-0118), although the kit has one.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
    -dont_use_dummy_load

# CROWDED BRANCHES
# The tree's last branching level splits the sinks by their mean count, so where the flops
# crowd, as at the receive ports along the partition's east edge, one branch buffer drove 28
# leaf buffers over 36 um (60 fF once routed). Its leaves were clocked 60 ps after the
# registers' mean at FF (slice-final-5), and hold repair paid for that with about three delay
# cells on each receive port. A branch with more than 20 leaf buffers is split in two along its
# longer side; the second half gets a copy of the branch buffer, fed from the same net.
proc split_branch {net} {
    global block
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            lappend loads [list $load $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sx 0
    set sy 0
    foreach load $moved {
        lassign $load pin x y
        $pin disconnect
        $pin connect $copy_net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 82 [format "%s: %d leaf buffers, %d of them moved to %s." \
        [$net getName] [llength $loads] [llength $moved] $name]
}
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    set leaves 0
    set others 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            incr leaves
        } else {
            incr others
        }
    }
    if {$leaves > 20 && $others == 0} {
        split_branch $net
    }
}

# Each macro gets a buffer of its own beside its clock pin, fed from the branch above the
# nearest leaf that its own net feeds through buffers alone. The macro is then clocked about
# as late as the flops on that leaf, with no clock gate in between. Hung on the leaf itself,
# the four macros of a row put about 250 um of wire on one leaf and were clocked 330 ps after
# its flops.
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        lappend leaves $net [clock_source $net]
    }
}
foreach {pin root} $macro_clocks {
    lassign [$pin getAvgXY] - x y
    set best NULL
    set distance 1e12
    foreach {net source} $leaves {
        if {$source ne $root} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] bx by
        set here [expr {abs($bx - $x) + abs($by - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $net
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 80 "No leaf of the tree for [[$pin getInst] getName]."
    }
    set branch [[[$best getFirstOutput] getInst] findITerm A]
    set name [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$branch getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 81 [format "%s clock from %s, %.1f um from the leaf's driver." \
        $name [[$branch getNet] getName] [ord::dbu_to_microns $distance]]
}
global_connect

# PROPAGATED CLOCKS
# The SDC is read again once the tree is built, so that the port budgets count from the
# registers' mean clock arrival, with the inputs' hold margin for the repair below. On the layout
# of slice-final-5, receive port paths lost 10 to 24 ps of hold at FF from this stage's estimate
# to the extracted wires, and the ECO's hold repair on the routed wires takes what remains, so
# the margin is 25 ps (it was 40, set after a miss of 29 ps on the layout of 2bb5020).
set ::clock_tree_built 1
set ::input_hold_margin 25
read_sdc_strict flow/sdc/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[file exists flow/$design/cts.tcl]} {source flow/$design/cts.tcl}
report_clock_skew -digits 1
report_stage cts_tree {SS FF}

# TIMING REPAIR
# Setup at the slow corner, then hold at both corners with a margin for the few picoseconds
# that flat timing across the levels loses against the partition alone. Setup repair is bounded
# by its iterations, since on a design that misses by a tenth of the period it had not ended
# after 25 minutes unbounded. Most of what the tree costs is at clock-gate enables, whose gate
# is clocked a branch ahead of its flops.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_iterations 40
repair_timing -setup -repair_tns 100 -max_iterations 100 -setup_margin 5

# Three quarters of the hold misses are scan shift paths into the next flop's scan input, and
# most of the rest are port inputs and the SRAMs' write data. The kit's delay cells each do the
# work of several buffers there, so they are freed for this repair, which with buffers alone
# stopped at its limit of a fifth of the cells (13,421 buffers).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The delay cells' weak outputs left 36 pins over the slew limit once the wires were extracted
# (sign-off of 2bb5020), so an electrical repair with a margin follows, and hold repair again
# for what that repair sped up.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# PORT BUFFERS
# Every port meets a buffer: an input's only load, or an output's driver. Most ports have one
# by now from the repairs, and the rest get one beside the logic that they meet. Buffers on
# every port at placement (buffer_ports) packed 1,771 cells along the pin edge, and global
# routing overflowed there by 5,223.
proc port_buffered {net output} {
    set pins [$net getITerms]
    if {$output} {
        set driver [$net getFirstOutput]
        return [expr {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]}]
    }
    return [expr {[llength $pins] == 1 && [regexp {^(BUF|HB)} [[[[lindex $pins 0] getInst] getMaster] getName]]}]
}
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {SIGNAL}} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    if {[port_buffered $net $output]} continue
    set near [expr {$output ? [$net getFirstOutput] : [lindex [$net getITerms] 0]}]
    if {$near eq "NULL"} continue
    lassign [[$near getInst] getLocation] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name [string map {[ _ ] ""} [$port getName]]_port_buffer
    incr port_buffers
}
utl::info FLW 83 "Buffers added at $port_buffers ports."

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros
global_connect
check_supplies

# TIMING
estimate_parasitics -placement
check_constraints
report_clock_skew -digits 1
report_stage cts {SS FF}

save_stage cts
