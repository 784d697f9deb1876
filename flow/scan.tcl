# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of its drive and flavour, with SE on scan_en. SDFH has QN only,
# like the flop it replaces, so the chains invert at every stage. The synchronizer stages keep
# their plain flops and stay out of the chains.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master - drive flavour]} continue
        if {[string match */u_stage1 [$inst getName]] || [string match */u_stage2 [$inst getName]]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    utl::info FLW 1 "Swapped $swapped flops for scan flops."
}

# SCAN STITCHING
# Chains follow the placement: the flops are cut by height into equal chains, and each chain
# runs up and down columns 10 um wide. The last flop of a chain drives its scan_out port
# through a buffer, which replaces the RTL's tie.
proc stitch_scan_chains {first chains instances} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst $instances {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set count [llength $flops]
    if {$count < $chains} {
        utl::error FLW 2 "Only $count scan flops for $chains chains."
    }
    set column [ord::microns_to_dbu 10]
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first + $index}]
        set ordered {}
        foreach flop [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]] {
            lassign $flop inst x y
            set band [expr {$x / $column}]
            lappend ordered [list $inst $band [expr {$band % 2 ? -$y : $y}]]
        }
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

        set previous [scan_port_net $block "scan_in\[$chain\]"]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                # Plain characters only, as for the scan output buffers below.
                set previous [odb::dbNet_create $block "[string map {[ _ ] _ \\ _ $ _} [$inst getName]]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_scan_out $block "scan_out\[$chain\]" $previous [lindex $ordered end 0]
        utl::info FLW 3 "Scan chain $chain: [llength $ordered] flops."
    }
}

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 4 "No port $name."
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc drive_scan_out {block name net near} {
    set out [scan_port_net $block $name]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    # No brackets in the name: SPEF readers then miss the escaped instance and leave its nets
    # partly unannotated.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
        "[string map {[ _ ] ""} $name]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
}
