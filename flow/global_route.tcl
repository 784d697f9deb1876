source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# The route starts from the clock tree where the level has one, and from placement where the
# run only measures the level's routing capacity.
set source_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "place"}]
set clocked [expr {$source_stage ne "place"}]
read_db $build/$source_stage.odb
if {$clocked} {
    set ::clock_tree_built 1
    read_libraries {SS FF}
} else {
    read_libraries SS
}
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics
if {$clocked} {
    set_wire_rc -clock -layer M5
}

# LAYERS
# Signals on M2 to M7 at the top and M2 to M6 in a slice. The kit's flow holds back a quarter
# of each layer's capacity. M2 and M3 are held back more: every cell pin is reached through
# them, and the partition's first detailed-route pass with a flat quarter (886c843) left
# 40,735 violations, 26,300 of them on M2 and 9,300 on M3 (end-of-line keep-out, shorts and
# spacing), at 12 to 33% global-route usage on each layer.
set top_layer [expr {$design eq "sat_top" ? $top_top_layer : $partition_top_layer}]
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $min_layer-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.4
# The partition's 1,775 pins sit on M4 and M6 along 108 um of its east edge, and the strip of
# port flops inside them overflows with more held back: by 1,642 with a quarter above M3 and
# 55% on M2 (0614727, M4 793, M2 460, M6 305), by 484 with 15% above M3 (M4 219, M2 149, M6 103),
# and by 75 with 10% above M3 and half of M2 (M4 32, M2 19, M6 19). M4 and up keep 5% back.
set_global_routing_layer_adjustment M4-$top_layer 0.05
if {[file exists flow/$design/global_route.tcl]} {source flow/$design/global_route.tcl}

# PORT BUFFERS
# The clock step puts a port buffer beside the logic that the input meets. At the top, for the
# scan inputs, that lies up to 300 um from the pin, so the port's driver reached its buffer at
# up to 390 ps of slew at SS (run top-groute-10). In the partition, rsp_tx_ready's buffer stood
# 116 um from its pin, whose wire then took 130 ps at 261 ps of slew and gave the partition's
# worst setup path (slice-signoff-5). At both levels an input port buffer more than 30 um from
# its pin moves to the pin.
if {$clocked} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 30.0]
    set moved 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match *_port_buffer* [$buffer getName]]} continue
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$buffer getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
        $buffer setLocation $pin_x $pin_y
        incr moved
    }
    utl::info FLW 116 "$moved input port buffers moved to their pins."

    # ELECTRICAL REPAIR
    # Placement estimates read short of the routed wires. With the clock step's 20% slew margin,
    # 66 pins were over the slew limit at SS after the top's detailed route (top-signoff-1), so
    # both levels repair again here with wider margins, which also buffers the moved ports'
    # long wires.
    estimate_parasitics -placement
    repair_design -slew_margin 40 -cap_margin 20
    detailed_placement
    check_placement
}

# GLOBAL ROUTE
# Twenty rounds of congestion repair bound the run time. The overflow is read from the router's
# final report. A run from placement reports it and goes on, since it measures capacity.
proc route_with_overflow {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $log]
    if {![llength $totals]} {
        utl::error FLW 61 "No total overflow in the global router's report."
    }
    return [lindex $totals end]
}
set overflow [route_with_overflow -congestion_report_file $build/global_route_congestion.rpt \
    -allow_congestion -congestion_iterations 20 -verbose]
utl::info FLW 62 "Global route overflow: $overflow."
# The partition keeps 33 overflows in one column of gcells (x 217 um, y 159 to 172 um), 9 um
# inside its clock, reset, test and verdict pins, through four trials of layer adjustments
# (40723bb). The detailed router is left to clear up to 40 there; any more stops the flow.
set allowed [expr {$design eq "sat_slice" ? 40 : 0}]
if {$clocked && $overflow > $allowed} {
    write_db $build/global_route_failed.odb
    utl::error FLW 63 "Global route left $overflow overflow, see $build/global_route_congestion.rpt."
}

# TIMING
# Judged on global-route parasitics, and repaired at the clock tree only. Hold repair here made
# no progress in 19 minutes on global-route parasitics. On placement estimates it ran, but the
# detailed placement after it, in the router's incremental mode, crashed in the router's
# callback (GlobalRouter::addDirtyNet) on the nets of the new buffers.
if {$clocked} {
    # ANTENNAS
    # The kit's LEF carries no antenna rules and no diode cell, so there is nothing to repair.
    # The check still runs, to show that no rule applies.
    check_antennas -report_file $build/global_route_antennas.rpt

    estimate_parasitics -global_routing
    check_constraints
    report_stage global_route {SS FF}
}

# SPINE CUT
# Nets whose guides cross the die's mid-height between the slices' east strips, where the
# spine's wires meet the most tracks' demand.
if {$design eq "sat_top"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set cut [expr {([$die yMin] + [$die yMax]) / 2}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMin] < $cut && [$box yMax] > $cut} {
                incr crossing
                break
            }
        }
    }
    utl::info FLW 60 "$crossing nets cross the die's mid-height at [ord::dbu_to_microns $cut] um."
}

if {$clocked} {
    global_connect
    check_supplies
}
save_stage global_route
