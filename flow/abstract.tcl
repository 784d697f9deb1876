source [file dirname [info script]]/open.tcl

# The views come from the final database and its extracted parasitics once the partition is
# routed, from the clock tree with estimated wires and propagated clocks for an early top, and
# from placement with estimated wires and ideal clocks before that.
set corner $::env(CORNER)
set source_stage [expr {[info exists ::env(ABSTRACT_FROM)] ? $::env(ABSTRACT_FROM) : "place"}]
set routed [expr {$source_stage eq "final"}]
read_db $build/$source_stage.odb
read_libraries $corner
set ::env(SLICE_VIEW) 1
if {$source_stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc_strict flow/sdc/sat_slice_func.sdc
set_parasitics
if {$routed} {
    read_spef $build/sat_slice_$corner.spef
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session: with several loaded, every view would get the slow clock-to-output.
# The SDC sets no driving cell on the clock, which would otherwise enter every arc.
write_timing_model -library_name sat_slice_$corner -cell_name sat_slice $build/sat_slice_$corner.lib

if {$corner eq "SS"} {
    set block [ord::get_db_block]

    # PIN ORDER
    # Each signal pin's layer and place on the east edge, from the south, as the top must meet
    # them. The supply pins are the M6 straps.
    set pins {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            set box [lindex [$pin getBoxes] 0]
            lappend pins [list [$port getName] [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    set order [open $build/sat_slice_pins.txt w]
    puts $order [format "%-32s %-6s %9s %9s" pin layer x_um y_um]
    foreach pin [lsort -real -index 3 $pins] {
        puts $order [format "%-32s %-6s %9.3f %9.3f" {*}$pin]
    }
    close $order

    # LEF ABSTRACT
    # The partition blocks M1 to M6 whole, so the top can route on M7 over it and nowhere below.
    set die [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $build/sat_slice.lef
}
