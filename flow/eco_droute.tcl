# DETAILED ROUTE OF AN ECO ON A ROUTED DATABASE
# The router's incremental run on a routed partition can stop with DRT-1231, a pin without an
# access point, on an instance whose nets the ECO did not touch: the ECO route of fcc2477 stopped
# so in the second pass of its clock skew ECO, at the scan input of
# u_slots/g_entry[3].desc[49] (slice-skew-eco-2). The wires of that instance's signal nets go,
# the incremental global route gives them guides again, and the router runs again, up to a fixed
# number of times; the clock net keeps its wires. Any other error stops the stage.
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

proc eco_detailed_route {drc_report passes {attempts 4}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
            -droute_end_iter $passes} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt >= $attempts} {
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
            utl::warn FLW 161 "DRT-1231 at $pin_name (attempt $attempt): wires of [join $names {, }] destroyed, route again."
        }
        global_route -end_incremental
    }
}
