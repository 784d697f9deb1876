# DETAILED ROUTE OF AN ECO ON A ROUTED DATABASE
# The router's incremental run on a routed partition can stop with DRT-1231, a pin without an
# access point, on an instance whose nets the ECO did not touch: the ECO route of fcc2477 stopped
# so in the second pass of its clock skew ECO, at the scan input of
# u_slots/g_entry[3].desc[49] (slice-skew-eco-2), and in its last ECO at the same pin. The
# wires of that instance's signal nets go, the clock net's stay, the incremental global route
# gives them guides again, and the session saves the database and stops, so that a new session
# routes it (flow/eco_stage.sh): the router run again in the same session began at 46,017
# violations, against 2,055 in its first run, and ended at 1,821 (slice-last-eco-2). Any other
# error stops the stage.
proc instance_of_pin {block pin_name} {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return "NULL"
}

proc eco_detailed_route {stage drc_report passes} {
    global build
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
        -droute_end_iter $passes} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
        error $message
    }
    global_route -start_incremental
    foreach {- pin_name} $pins {
        set inst [instance_of_pin $block $pin_name]
        if {$inst eq "NULL"} {
            utl::error FLW 160 "DRT-1231 names $pin_name, which the database does not hold."
        }
        set names {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend names [$net getName]
        }
        utl::warn FLW 161 "DRT-1231 at $pin_name: wires of [join $names {, }] destroyed."
    }
    global_route -end_incremental
    write_db $build/${stage}_reroute.odb
    utl::error FLW 162 "The route stopped with DRT-1231; a new session routes $build/${stage}_reroute.odb."
}
