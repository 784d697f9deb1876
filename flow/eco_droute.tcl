# DETAILED ROUTE OF AN ECO ON A ROUTED DATABASE
# The router's incremental run on a routed partition can stop with DRT-1231, a pin without an
# access point, on an instance whose nets the ECO did not touch: on the ECO route of fcc2477 it
# stopped so in the third pass of the clock skew ECO and of the last ECO, both times at the scan
# input of u_slots/g_entry[3].desc[49] (slice-skew-eco-2, slice-last-eco-2). A stopped router
# leaves the database without most of its wires: run again, in the same session or in a new one
# on the saved database, it began at 46,017 violations and at 20,149 at 60% of its first pass,
# against 2,055 (slice-last-eco-2, slice-last-eco-3). So the stage saves its database before the
# route, and after DRT-1231 it lists the instance and stops; a new session (flow/eco_stage.sh)
# reads the saved database, unroutes the signal nets of every listed instance, keeping the clock
# nets' wires, gives them guides again by the incremental global route, and routes. The level's
# own list (flow/<level>/eco_unroute.txt) is unrouted in the first session. Any other error stops
# the stage.
proc find_instance {block name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return "NULL"
}

proc read_instance_list {file} {
    set names {}
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line ne "" && ![string match #* $line]} {
                lappend names $line
            }
        }
        close $channel
    }
    return $names
}

proc unroute_instances {block names} {
    global_route -start_incremental
    foreach name $names {
        set inst [find_instance $block $name]
        if {$inst eq "NULL"} {
            utl::error FLW 160 "The instance $name is not in the database."
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend nets [$net getName]
        }
        utl::info FLW 161 "Unrouted ahead of the route, at $name: [join $nets {, }]."
    }
    global_route -end_incremental
}

proc eco_detailed_route {stage drc_report passes} {
    global build design
    set block [ord::get_db_block]
    if {![info exists ::env(ECO_REROUTE)]} {
        write_db $build/${stage}_preroute.odb
    }
    set names [concat [read_instance_list flow/$design/eco_unroute.txt] \
        [read_instance_list $build/${stage}_unroute.txt]]
    if {[llength $names]} {
        unroute_instances $block [lsort -unique $names]
    }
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
    set list [open $build/${stage}_unroute.txt a]
    foreach {- pin_name} $pins {
        puts $list [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    }
    close $list
    utl::error FLW 162 "The route stopped with DRT-1231; a new session routes $build/${stage}_preroute.odb again."
}
