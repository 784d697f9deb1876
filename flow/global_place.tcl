source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan.tcl

read_db $build/pdn.odb
read_libraries SS
set_cell_choice
read_sdc_strict flow/sdc/${design}_func.sdc
set_parasitics

# GLOBAL PLACEMENT
# A fanout limit makes the placer's repair build trees for scan_en and the wide enables, where
# slew repair alone strings buffers in a chain.
set_max_fanout 24 [current_design]

# The target density is 0.6, or 0.1 above the logic's share of the rows outside the channels
# where that is more. The top's logic fills only about 14% of its spine, and at 0.6 the placer
# packed the write-back crossbar at mid-height, where global routing overflowed (top-groute-4 to
# 7), so the top spreads at 0.1 above its share, with 0.3 at least.
set block [ord::get_db_block]
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set logic [expr {$logic + double([$master getWidth]) * [$master getHeight]}]
    }
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rows [expr {$rows - double([$box getDX]) * [$box getDY]}]
}
set floor [expr {$design eq "sat_top" ? 0.30 : 0.60}]
set density [expr {max($floor, min(0.95, $logic / $rows + 0.10))}]
utl::info FLW 50 [format "Logic fills %.1f%% of the rows, target density %.2f." [expr {100 * $logic / $rows}] $density]
global_placement -density $density -timing_driven

# SCAN CHAINS
# Four chains in each slice. The top has one chain for each clock, and its slices' chains are
# joined in the RTL.
if {$design eq "sat_slice"} {
    stitch_scan_chains 0 4 [lmap cell [get_cells -hierarchical *] {sta::sta_to_db_inst $cell}]
} else {
    stitch_scan_chains 16 1 [lmap cell [all_registers -clock clk -cells] {sta::sta_to_db_inst $cell}]
    stitch_scan_chains 17 1 [lmap cell [all_registers -clock clk_axi -cells] {sta::sta_to_db_inst $cell}]
}

# Every endpoint is constrained once the chains are stitched.
check_constraints

# SPARE CELLS
# A cluster of spare gates and flops in the chunk walker's region, for the ECO. Inputs are
# tied low and the gates are dont_touch. The flops stay free for the clock tree builder.
if {$design eq "sat_slice"} {
    source [file dirname [info script]]/sat_slice/spares.tcl
}

# CHECKS
check_macros
global_connect
check_supplies
save_stage global_place
