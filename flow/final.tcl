source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

# The routed database: the partition's after its timing ECO, the top's from its detailed route.
read_db $build/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_libraries {SS TT FF}
set_parasitics

# FILL
# Fillers of every flavour, since the filler step takes each gap's from its neighbours' threshold
# voltage (DPL-0050 with the tap flavour's alone). Decaps are left out, since they would count
# as cells in the utilization figures.
set flavour [lindex $vt_flavours 0]
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# NET NAMES
# Yosys cannot read a netlist in which a net and an instance share a name, and the top's clock
# delay chains and spurs name each buffer and its output net alike (sign-off of the layout of
# bb118bc stopped on clk_axi_tree_delay_10_1). Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
utl::info FLW 112 "$renamed nets renamed apart from instances."
save_stage final
write_def $build/final.def

# NETLIST
# Without the taps, decaps and fillers, which have no logic.
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_$flavour] $build/$design.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same extracted SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS TT FF} {
    file copy -force $build/final.spef $build/${design}_$corner.spef
    read_spef -corner $corner $build/final.spef
}

# CONSTRAINTS
# Read after the parasitics, as sign-off reads them: the port budgets take the register nearest
# the mean clock arrival as the SDC is read, and read before the wires that register stood 25 ps
# late at SS, so the partition's outputs read 25 ps optimistic here (slice-signoff-8).
read_sdc_strict flow/sdc/${design}_func.sdc

# TIMING
# Every corner on extracted parasitics with the tree's own clock arrivals.
check_constraints
report_clock_skew -digits 1
report_stage final {SS TT FF}
write_sdc -no_timestamp $build/$design.sdc
