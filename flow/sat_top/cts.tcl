# LONG LEAVES
# The tree builder clusters a clock gate's registers into leaves by count, and some leaves of
# the distributor's and the crossbars' gated clocks reached two groups of registers beside two
# slices' pins, up to 120 um apart (the u_distributor/send_clk leaves at y 130 and 250 um).
# With global-route parasitics their clock pins read up to 140 ps of slew at TT against 60
# (top-groute-24), and top-signoff-4 failed clock-pin slew at 11 of them. A leaf whose
# registers span more than 50 um (half perimeter) is split at the widest gap along its longer
# side, and the group farther from the leaf buffer gets a copy of it, fed from the same net
# and placed at the group's centre.
proc split_long_leaf {net} {
    set block [ord::get_db_block]
    set output [$net getFirstOutput]
    set driver [$output getInst]
    lassign [$output getAvgXY] - driver_x driver_y
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] - x y
        lappend loads [list $load $x $y]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= [ord::microns_to_dbu 50.0]} {
        return 0
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    set groups [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]]
    set distances {}
    foreach group $groups {
        set sx 0
        set sy 0
        foreach load $group {
            incr sx [lindex $load 1]
            incr sy [lindex $load 2]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        lappend distances [list [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}] $cx $cy]
    }
    set far [expr {[lindex $distances 0 0] > [lindex $distances 1 0] ? 0 : 1}]
    set name [$driver getName]_far
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_far]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load [lindex $groups $far] {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $copy_net
    }
    $copy setLocation [lindex $distances $far 1] [lindex $distances $far 2]
    $copy setPlacementStatus PLACED
    return 1
}
set block [ord::get_db_block]
set long_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} continue
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    set leaf 1
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE" } {
            set leaf 0
        }
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set leaf 0
        }
    }
    if {$leaf} {
        incr long_leaves [split_long_leaf $net]
    }
}
utl::info FLW 121 "$long_leaves clock leaves split in two."
estimate_parasitics -placement

# LATE LEAVES
# The clock nets' repair buffers can feed a leaf from far off. The core reset synchronizer's
# leaf buffer, at the top edge beside the reset port, hung on a wire of 130 um from a repair
# buffer in the spine (wire31970 at y 352 um) and clocked both stages 41 ps after the clk
# registers' mean with global-route parasitics (top-groute-24); at sign-off its second stage
# was the one port register over the skew limit (63.9 ps against 53.3, top-signoff-4). A leaf
# buffer more than 80 um from its driver, whose registers are clocked more than 25 ps after
# the clk registers' mean, moves its input to the nearest net of the clk tree whose driver is
# a buffer, stands within 60 um of it, is reached no later than the leaf's input is now and no
# earlier than that less the registers' lateness, and comes through buffers alone from the same
# net as the leaf's input (the clock port's or a clock gate's), so that no register changes its
# gate. Without the lower bound, a first run moved a leaf of the collector from the register
# tree's fourth level onto a delay buffer's net at the root's first level, which clocked its
# registers some 470 ps early and gave -378 ps of setup at the clock stage (top-cts-25).
proc gate_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set mean [mean_clock_arrival clk SS]
set late_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} continue
    set leaf_buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set registers {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            lappend registers [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    if {![llength $registers]} continue
    if {"clk" ni [lmap found [get_property [lindex $registers 0] clocks] {get_name $found}]} continue
    set input [$leaf_buffer findITerm A]
    set feed [$input getNet]
    set feeder [$feed getFirstOutput]
    if {$feeder eq "NULL"} continue
    lassign [$input getAvgXY] - x y
    lassign [$feeder getAvgXY] - fx fy
    if {abs($x - $fx) + abs($y - $fy) <= [ord::microns_to_dbu 80.0]} continue
    set arrival [tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]]
    set arrival [expr {$arrival / [llength $registers]}]
    if {$arrival <= $mean + 25.0} continue
    set now [get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]
    set earliest [expr {$now - ($arrival - $mean)}]
    set gate [gate_net $feed]
    set best NULL
    set distance [ord::microns_to_dbu 60.0]
    foreach candidate [$block getNets] {
        if {$candidate eq $feed || [$candidate getSigType] ne "CLOCK" || [$candidate getFirstOutput] eq "NULL"} continue
        set driver [$candidate getFirstOutput]
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {"clk" ni [lmap found [get_property [get_pins [[$driver getInst] getName]/Y] clocks] {get_name $found}]} continue
        lassign [$driver getAvgXY] - dx dy
        set here [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$here >= $distance} continue
        set reached [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        if {$reached > $now || $reached < $earliest} continue
        if {[gate_net $candidate] ne $gate} continue
        set distance $here
        set best $candidate
    }
    if {$best eq "NULL"} continue
    $input disconnect
    $input connect $best
    incr late_leaves
    utl::info FLW 122 [format "%s: registers at %.1f ps against a mean of %.1f ps; input moved from %s to %s, %.1f um off." \
        [$leaf_buffer getName] $arrival $mean [$feed getName] [$best getName] [ord::dbu_to_microns $distance]]
}
utl::info FLW 123 "$late_leaves late clock leaves moved."
estimate_parasitics -placement

# CLOCK GATE BRANCHES
# The tree builder puts the clock gates on the root's macro tree, with the slices, and the
# ungated registers on a register tree of their own, some four stages deeper, and the two meet
# only roughly. On the routed layout of 024b14d (top-final-2, read with its SS parasitics) the
# gated registers were clocked 75 ps ahead of the ungated ones on average and the clk tree
# spread over 233 ps, and hold broke on scan hops between the two kinds from global route on.
# Each gate whose registers' mean arrival is more than 10 ps ahead of the ungated registers'
# mean gets clock buffers ahead of its clock pin, a round at a time with a new estimate, until
# it is within 10 ps or has 12. At the clock stage on the same partition views, the spread of
# the estimated arrivals went from 197.7 to 89.2 ps (top-cts-19).
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
set block [ord::get_db_block]
set gated [dict create]
set ungated {}
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
    set gate [clock_gate_of $iterm]
    if {$gate eq "NULL"} {
        lappend ungated $pin
    } else {
        dict lappend gated [$gate getName] $pin
    }
}
if {![llength $ungated] || ![dict size $gated]} {
    utl::error FLW 119 "The clk tree has [llength $ungated] ungated registers and [dict size $gated] clock gates."
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set gate_delays [dict create]
for {set round 1} {$round <= 12} {incr round} {
    set target [mean_arrival $ungated]
    set early 0
    dict for {name pins} $gated {
        if {[mean_arrival $pins] >= $target - 10.0} continue
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        # New nets take a _net suffix throughout: a net named as an instance appears twice in
        # the SPEF's name map, and its reader then loses that net's wires (STA-1652).
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_clock_delay_$round]
        set net [odb::dbNet_create $block ${name}_clock_delay_${round}_net]
        $net setSigType CLOCK
        [$delay findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        [$delay findITerm Y] connect $net
        $clock_pin connect $net
        $delay setLocation {*}[$gate getLocation]
        $delay setPlacementStatus PLACED
        dict incr gate_delays $name
        incr early
    }
    if {!$early} break
    estimate_parasitics -placement
}
set late 0.0
dict for {name pins} $gated {
    set late [expr {max($late, $target - [mean_arrival $pins])}]
}
utl::info FLW 120 [format "%d of %d clock gates delayed by %d clock buffers in all; ungated registers at %.1f ps, the earliest gate's registers %.1f ps ahead." \
    [dict size $gate_delays] [dict size $gated] [tcl::mathop::+ 0 {*}[dict values $gate_delays]] $target $late]

# PARTITION CLOCK PINS
# Each slice clocks its flops through its own tree, whose insertion delay the slice's view
# gives as the clock pin's clock tree paths. On a leaf of the top's tree the slices' flops
# would be clocked that much after the top's. Each slice's clock pin is moved to the clock net
# whose arrival is nearest the top registers' mean arrival less that delay, so that the flops
# on both sides of the spine ports are clocked together. Arrivals are the slow corner's.
proc partition_latency {corner} {
    set view [open $::env(SLICE_BUILD)/sat_slice_$corner.lib]
    set text [read $view]
    close $view
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        utl::error FLW 100 "The sat_slice $corner view has no clk pin."
    }
    set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    set delays {}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $clock_pin - delay]} {
            utl::error FLW 101 "The sat_slice $corner view gives no $kind clock tree path."
        }
        lappend delays $delay
    }
    return $delays
}

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

lassign [partition_latency SS] slice_earliest slice_latest
set slice_latency [expr {($slice_earliest + $slice_latest) / 2.0}]
report_worst_slack -max -digits 1
set top_mean [mean_clock_arrival clk SS]
utl::info FLW 102 [format "Top registers' mean clock arrival %.1f ps, slice tree %.1f to %.1f ps." \
    $top_mean $slice_earliest $slice_latest]

# A view written before the partition's tree has no insertion delay to balance against. The
# slices then stay on the leaves that the generic step gave them.
if {$slice_earliest <= 0.0} {
    utl::warn FLW 103 "The slice view has no clock tree, so the slices' clock pins stay on the register tree."
} else {
    set target [expr {$top_mean - $slice_latency}]
    set block [ord::get_db_block]

    # SLICE CLOCK BUFFERS
    # The generic step gives only the SRAMs a buffer of their own, so each slice gets one here,
    # on the net that the tree builder gave its pin. It lands on the pin and is legalized into
    # the strip between the slice and the spine.
    foreach slice [get_cells -filter "ref_name == sat_slice" *] {
        set name [get_full_name $slice]
        if {[$block findInst ${name}_clock_buffer] ne "NULL"} continue
        set pin [[$block findInst $name] findITerm clk]
        set tree_net [$pin getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_clock_buffer]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $tree_net
        [$buffer findITerm Y] connect $net
        $pin connect $net
        lassign [$pin getAvgXY] - x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement

    # Candidate nets: the root and every net of the clk tree that buffers alone drive from it,
    # other than the slices' own clock nets
    set root [[$block findBTerm clk] getNet]
    set candidates {}
    foreach net [$block getNets] {
        if {[string match *_clock [$net getName]] || [clock_source $net] ne $root} continue
        if {$net eq $root} {
            set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
            lappend candidates [list $net 0.0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set driver [$net getFirstOutput]
            lassign [$driver getAvgXY] - x y
            lappend candidates [list $net [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] $x $y]
        }
    }

    # Each slice keeps the buffer beside its clock pin, and the buffer's input moves. Its delay
    # and wire are taken as they are now, from the input's arrival to the pin's. The input
    # joins the tree net within 60 um whose arrival is nearest its target. Where that still
    # misses by more than 15 ps late, the buffer gets a spur of its own from the clock port:
    # a chain of clock buffers 70 um apart, kept inside the spine.
    foreach candidate $candidates {
        if {[lindex $candidate 0] eq $root} {
            lassign $candidate - - port_x port_y
        }
    }
    set reach [ord::microns_to_dbu 60.0]
    set spacing [ord::microns_to_dbu 70.0]
    set spine_left [ord::microns_to_dbu 237.0]
    set spine_right [ord::microns_to_dbu 353.0]
    foreach slice [get_cells -filter "ref_name == sat_slice" *] {
        set name [get_full_name $slice]
        set buffer [$block findInst ${name}_clock_buffer]
        if {$buffer eq "NULL"} {
            utl::error FLW 106 "$name has no clock buffer of its own."
        }
        set input [$buffer findITerm A]
        set stage [expr {[pin_arrival [get_pins $name/clk]] - [pin_arrival [get_pins ${name}_clock_buffer/A]]}]
        set wanted [expr {$target - $stage}]
        lassign [$input getAvgXY] - x y
        set best {}
        foreach candidate $candidates {
            lassign $candidate net arrival net_x net_y
            if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
            if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
                set best [list $net $arrival]
            }
        }
        $input disconnect
        if {$best ne "" && [lindex $best 1] - $wanted <= 15.0} {
            $input connect [lindex $best 0]
            utl::info FLW 104 [format "%s clock buffer on %s at %.1f ps, for %.1f ps." \
                $name [[lindex $best 0] getName] [lindex $best 1] $wanted]
            continue
        }
        set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
        set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
        set net $root
        for {set index 1} {$index < $count} {incr index} {
            set spur_x [expr {round($port_x + ($x - $port_x) * double($index) / $count)}]
            set spur_x [expr {min(max($spur_x, $spine_left), $spine_right)}]
            set spur_y [expr {round($port_y + ($y - $port_y) * double($index) / $count)}]
            set spur [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_clock_spur_$index]
            [$spur findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_clock_spur_${index}_net]
            $net setSigType CLOCK
            [$spur findITerm Y] connect $net
            $spur setLocation $spur_x $spur_y
            $spur setPlacementStatus PLACED
        }
        $input connect $net
        utl::info FLW 107 [format "%s clock buffer on a spur of %d buffers from the port, %.1f um long, for %.1f ps." \
            $name [expr {$count - 1}] [ord::dbu_to_microns $length] $wanted]
    }
    estimate_parasitics -placement

    # DELAY CHAINS
    # The spurs reach the slices' pins at different times, and the top's own tree reaches its
    # registers later than any pin less the slices' insertion delay can be. Each early slice
    # gets clock buffers ahead of its pin buffer until it is as late as the latest, and the
    # top's tree gets a chain behind the port until its registers meet the slices' flops.
    # A clock buffer stage is taken as 20 ps.
    proc delay_chain {source loads count x y name} {
        global clock_buffer
        set block [ord::get_db_block]
        set net $source
        for {set index 1} {$index <= $count} {incr index} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_$index]
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_${index}_net]
            $net setSigType CLOCK
            [$delay findITerm Y] connect $net
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
        }
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
    }

    # The chain grows a buffer at a time, each followed by a new estimate, until the pin is
    # within 8 ps of the latest. Sized at once from 20 ps a buffer, the chains left the pins
    # 48.5 ps apart (537.2 ps at u_slice1 against 488.7 ps at u_slice0 in top-groute-14), and
    # the crossbars' ready paths from u_slice1 and u_slice2 into u_slice0 were the worst at
    # global route (-80.0 ps). Grown one at a time, they were 8.7 ps apart (top-groute-15).
    set latest 0.0
    foreach slice [get_cells -filter "ref_name == sat_slice" *] {
        set latest [expr {max($latest, [pin_arrival [get_pins [get_full_name $slice]/clk]])}]
    }
    foreach slice [get_cells -filter "ref_name == sat_slice" *] {
        set name [get_full_name $slice]
        set input [[$block findInst ${name}_clock_buffer] findITerm A]
        lassign [$input getAvgXY] - x y
        set count 0
        while {$count < 40 && [pin_arrival [get_pins $name/clk]] < $latest - 8.0} {
            incr count
            delay_chain [$input getNet] [list $input] 1 $x $y ${name}_clock_delay_$count
            estimate_parasitics -placement
        }
        if {$count} {
            utl::info FLW 108 [format "%s clock delayed by %d buffers, its pin at %.1f ps against %.1f ps." \
                $name $count [pin_arrival [get_pins $name/clk]] $latest]
        }
    }

    # The chain grows a buffer at a time until the registers' mean arrival meets the slices'
    # flops.
    set slices_mean 0.0
    set slices [get_cells -filter "ref_name == sat_slice" *]
    foreach slice $slices {
        set slices_mean [expr {$slices_mean + [pin_arrival [get_pins [get_full_name $slice]/clk]] / [llength $slices]}]
    }
    set goal [expr {$slices_mean + $slice_latency}]
    set end [[$block findBTerm clk] getNet]
    set tree_loads {}
    foreach load [$end getITerms] {
        if {![string match *_clock_* [[$load getInst] getName]]} {
            lappend tree_loads $load
        }
    }
    set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - [ord::microns_to_dbu 5.0]}]
    set arrival [mean_clock_arrival clk SS]
    for {set index 1} {$index <= 40 && $arrival < $goal - 14.0} {incr index} {
        delay_chain $end $tree_loads 1 $x $y clk_tree_delay_$index
        set end [$block findNet clk_tree_delay_${index}_1_net]
        estimate_parasitics -placement
        set arrival [mean_clock_arrival clk SS]
    }
    utl::info FLW 109 [format "The clk tree delayed by %d buffers, its registers at %.1f ps." [expr {$index - 1}] $arrival]

    # CLK_AXI LEAVES
    # The slave's registers string out along the channel between u_slice0 and u_slice1, and the
    # tree builder's leaves reached them from the spine over wires of up to 70 um, at 250 ps of
    # clock-pin slew at TT against 60 (run top-groute-10). The registers are grouped along the
    # channel, at most 8 within 16 um, and each group gets a clock buffer of its own.
    set axi_sinks {}
    foreach pin [all_registers -clock clk_axi -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] - x y
        lappend axi_sinks [list $iterm $x $y]
    }
    set span [ord::microns_to_dbu 16.0]
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 1 [lsort -integer -index 2 $axi_sinks]] {
        lassign $sink - x y
        if {[llength $group]} {
            lassign [lindex $group 0] - first_x first_y
            if {[llength $group] >= 8 || $x - $first_x > $span || abs($y - $first_y) > $span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $sink
    }
    if {[llength $group]} {
        lappend groups $group
    }
    set index 0
    foreach group $groups {
        incr index
        set leaf [[lindex [lindex $group 0] 0] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_axi_group_buffer_$index]
        set net [odb::dbNet_create $block clk_axi_group_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    utl::info FLW 113 "clk_axi registers in $index groups of their own clock buffer."

    # The tree builder's own clk_axi buffers sit in the spine. Each buffer that clocks only
    # the slave's registers moves to their mean place, so that those branches stay inside the
    # channel. The reset synchronizer's branch stays, since its registers sit beside their port
    # on the top edge, and moved along with the slave's, it was reached 280 ps after them at
    # SS (top-groute-11).
    proc place_over_sinks {net} {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set below [[$inst findITerm Y] getNet]
            place_over_sinks $below
            set sinks [sinks_below $below]
            if {![llength $sinks]} continue
            set sum_x 0
            set sum_y 0
            set outside 0
            foreach sink $sinks {
                lassign $sink x y name
                incr sum_x $x
                incr sum_y $y
                if {![string match u_axi_slave/* $name]} {
                    set outside 1
                }
            }
            if {!$outside} {
                $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
            }
        }
    }
    proc sinks_below {net} {
        set sinks {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
            } else {
                lassign [$load getAvgXY] - x y
                lappend sinks [list $x $y [$inst getName]]
            }
        }
        return $sinks
    }
    set axi_root [[$block findBTerm clk_axi] getNet]
    place_over_sinks $axi_root

    # A moved buffer can lie far from the buffer that drives it, which stays in the spine: the
    # slave's first two levels were 280 and 300 um from theirs, at 364 and 421 ps of slew at SS
    # against 320 (top-groute-16). Such a wire gets a clock buffer every 60 um.
    set reach [ord::microns_to_dbu 60.0]
    set repeaters 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_clk_axi [$inst getName]]} continue
        set input [$inst findITerm A]
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - from_x from_y
        lassign [$input getAvgXY] - to_x to_y
        set count [expr {int(ceil(double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $reach)) - 1}]
        if {$count < 1} continue
        $input disconnect
        set source $net
        for {set index 1} {$index <= $count} {incr index} {
            set name [$inst getName]_repeater_$index
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
            [$repeater findITerm A] connect $source
            set source [odb::dbNet_create $block ${name}_net]
            $source setSigType CLOCK
            [$repeater findITerm Y] connect $source
            set share [expr {double($index) / ($count + 1)}]
            $repeater setLocation [expr {round($from_x + ($to_x - $from_x) * $share)}] \
                [expr {round($from_y + ($to_y - $from_y) * $share)}]
            $repeater setPlacementStatus PLACED
            incr repeaters
        }
        $input connect $source
    }
    utl::info FLW 117 "$repeaters clock buffers on the long wires of the clk_axi tree."
    estimate_parasitics -placement

    # CLK_AXI BALANCE
    # clk_axi meets clk only at the register file's flops (and the core reset synchronizer),
    # so its registers are balanced against the clk flops that its paths start or end at,
    # not against every clk register.
    set partners {}
    foreach path_end [find_timing_paths -from [get_clocks clk_axi] -to [get_clocks clk] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend partners [get_full_name [get_cells -of_objects [[$path_end vertex] pin]]]
    }
    foreach path_end [find_timing_paths -from [get_clocks clk] -to [get_clocks clk_axi] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1000] {
        # The path's pins run from the endpoint back to the clock port, so the launching
        # register is the first clock pin on the way.
        foreach pin [[$path_end path] pins] {
            if {[string match */CLK [get_full_name $pin]]} {
                lappend partners [get_full_name [get_cells -of_objects $pin]]
                break
            }
        }
    }
    set partner_times {}
    foreach name [lsort -unique $partners] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne "" && "clk" in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend partner_times [pin_arrival $pin]
        }
    }
    if {![llength $partner_times]} {
        utl::error FLW 114 "No clk register meets clk_axi."
    }
    # The slave's registers are clocked ahead of those flops. The write paths into the register
    # file's decode and epoch timer take a whole clk period of data at SS (1.04 ns, -153.2 ps at
    # global route in top-groute-12), and the worst path back, from the core reset synchronizer
    # to the slave, had 178.6 ps to spare. A lead of 120 ps left -73.9 ps and +68.3 ps
    # (top-groute-15), and 160 ps left -40.9 ps at 101 register file endpoints and +25.1 ps
    # (top-groute-16), all on the partition's clock-tree views.
    set axi_lead 160.0
    set goal [expr {[tcl::mathop::+ {*}$partner_times] / [llength $partner_times] - $axi_lead}]
    proc axi_mean {} {
        set times [lmap pin [all_registers -clock clk_axi -clock_pins] {pin_arrival $pin}]
        return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    # The chain runs from the clock port down the spine's west edge and along the channel to
    # the tree's root, so that no buffer of it drives the whole way. Its buffers are spread
    # evenly over that path each time one is added (from top-groute-17). Before, they stood
    # 20 um apart from the port, and those past the root's distance were stacked beside it.
    set box [lindex [[lindex [[$block findBTerm clk_axi] getBPins] 0] getBoxes] 0]
    set port_x [expr {max(([$box xMin] + [$box xMax]) / 2, $spine_left)}]
    set port_y [$box yMin]
    set root [lindex [$axi_root getITerms] 0]
    lassign [[$root getInst] getLocation] root_x root_y
    set down [expr {$port_y - $root_y}]
    set across [expr {max($port_x - $root_x, 0)}]
    set end $axi_root
    set tree_loads [$axi_root getITerms]
    set chain {}
    set arrival [axi_mean]
    for {set index 1} {$index <= 40 && $arrival < $goal - 14.0} {incr index} {
        delay_chain $end $tree_loads 1 $port_x $port_y clk_axi_tree_delay_$index
        set end [$block findNet clk_axi_tree_delay_${index}_1_net]
        lappend chain [$block findInst clk_axi_tree_delay_${index}_1]
        set count [llength $chain]
        set position 0
        foreach delay $chain {
            incr position
            set along [expr {($down + $across) * $position / ($count + 1)}]
            if {$along < $down} {
                $delay setLocation $port_x [expr {$port_y - $along}]
            } else {
                $delay setLocation [expr {$port_x - ($along - $down)}] $root_y
            }
        }
        estimate_parasitics -placement
        set arrival [axi_mean]
    }
    utl::info FLW 109 [format "The clk_axi tree delayed by %d buffers, its registers at %.1f ps against %.1f ps (%.0f ps ahead of the %d clk flops that it meets)." \
        [expr {$index - 1}] $arrival $goal $axi_lead [llength $partner_times]]
    estimate_parasitics -placement
    set top_mean [mean_clock_arrival clk SS]
    global_connect

    # The slices' flops against the top's, as the view gives them
    foreach slice [get_cells -filter "ref_name == sat_slice" *] {
        set arrival [pin_arrival [get_pins [get_full_name $slice]/clk]]
        utl::info FLW 105 [format "%s: pin %.1f ps, its flops about %.1f ps, top registers %.1f ps." \
            [get_full_name $slice] $arrival [expr {$arrival + $slice_latency}] $top_mean]
    }
}

# CONSTANT SLICE INPUTS
# Synthesis drives the reserved chunk bits of the slice trunk from one tie cell through eight
# buffers, each of which reaches all four slices. Repair leaves constant nets alone, and these
# read 0.61 to 0.65 ns of slew at SS at global route (run top-groute-10). The buffers go, and
# each slice pin gets a tie cell of its own beside it.
set block [ord::get_db_block]
set tie_buffers 0
foreach {master pin} [list $tie_low L $tie_high H] {
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $master} continue
        set output [$tie findITerm $pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set tie_net [$output getNet]
        set buffers {}
        foreach load [$tie_net getITerms] {
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set buffered [[$inst findITerm Y] getNet]
            if {$buffered ne "NULL" && ![llength [$buffered getBTerms]]} {
                lappend buffers $inst
            }
        }
        foreach buffer $buffers {
            set buffered [[$buffer findITerm Y] getNet]
            set sinks {}
            foreach sink [$buffered getITerms] {
                if {[$sink getInst] ne $buffer} {
                    lappend sinks $sink
                }
            }
            foreach sink $sinks {
                $sink disconnect
                $sink connect $tie_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered
            incr tie_buffers
        }
    }
}
utl::info FLW 115 "$tie_buffers buffers of constant nets removed."
repair_tie_fanout -separation 1 $tie_low/L
repair_tie_fanout -separation 1 $tie_high/H
