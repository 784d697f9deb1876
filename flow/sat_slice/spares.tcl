set block [ord::get_db_block]
set walker {}
foreach inst [$block getInsts] {
    if {[string match *walker* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend walker [$inst getLocation]
    }
}
if {![llength $walker]} {
    utl::error FLW 40 "No chunk walker cells to put the spares beside."
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $walker {lindex $point 0}]] / [llength $walker]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $walker {lindex $point 1}]] / [llength $walker]}]

set spares {
    NAND2x1 4
    NOR2x1 4
    INVx1 4
    AND2x2 2
    OR2x2 2
    AO22x1 2
    OA22x2 2
    XOR2x2 2
    BUFx2 2
    DFFHQNx1 4
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low] spare_tie]
set tied [odb::dbNet_create $block spare_tied]
[$tie findITerm L] connect $tied
[$tie findITerm VDD] connect [$block findNet VDD]
[$tie findITerm VSS] connect [$block findNet VSS]
$tie setLocation $centre_x $centre_y
$tie setPlacementStatus PLACED
set clock [[$block findBTerm clk] getNet]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set number 0
foreach {cell count} $spares {
    for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_L] spare_$number]
        # Connected here, since global_connect passes over dont_touch cells
        foreach iterm [$inst getITerms] {
            if {[dict exists $supplies [$iterm getSigType]]} {
                $iterm connect [dict get $supplies [$iterm getSigType]]
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock : $tied}]
            }
        }
        set offset [ord::microns_to_dbu [expr {2.0 * ($number % 6) - 5.0}]]
        set row [ord::microns_to_dbu [expr {0.27 * ($number / 6) * 2}]]
        $inst setLocation [expr {$centre_x + $offset}] [expr {$centre_y + $row}]
        $inst setPlacementStatus PLACED
        if {![string match DFF* $cell]} {
            $inst setDoNotTouch 1
        }
        incr number
    }
}
$tie setDoNotTouch 1
utl::info FLW 41 "Placed $number spare cells around ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) um."
