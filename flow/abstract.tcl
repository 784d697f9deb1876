source [file dirname [info script]]/open.tcl

set corner $::env(CORNER)
read_db $build/place.odb
read_libraries $corner
set ::env(SLICE_VIEW) 1
read_sdc_strict flow/sdc/sat_slice_func.sdc
set_parasitics
estimate_parasitics -placement

# TIMING VIEW
# One corner a session: with several loaded, every view would get the slow clock-to-output.
# The SDC sets no driving cell on the clock, which would otherwise enter every arc.
write_timing_model -library_name sat_slice_$corner -cell_name sat_slice $build/sat_slice_$corner.lib

# LEF ABSTRACT
# The partition blocks M1 to M6 whole, so the top can route on M7 over it and nowhere below.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $build/sat_slice.lef
}
