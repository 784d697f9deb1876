source [file dirname [info script]]/../open.tcl
source [file dirname [info script]]/../scan.tcl

# DESIGN
read_lefs
read_libraries SS
read_verilog $build/synth.v
link_design $design
read_sdc_strict flow/sdc/sat_slice_func.sdc

# OUTLINE
# The height is set by the top: two slices and an 8 um gap in the 486 um die height with 4 um
# at each edge give 235 um. The width follows the first placement, whose cells and taps took
# about 13,100 um2 at 70.8% of a 150 um wide core. The clock tree, hold buffers and repair add
# about 15% and the pipelining of the long paths about 5%, so the routed logic reaches about
# 15,800 um2. With the eight macros (8 x 16.72 x 84 = 11,236 um2), 52% needs
# (15,800 + 11,236) / 0.52 = 52,000 um2, which is 226 x 235 um. The core is 1.08 um inside the
# outline. The stage prints the netlist's own figure.
set width 226.0
set height 235.0
set margin 1.08
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
    }
}
set logic_area [expr {$logic_area / pow([$block getDbUnitsPerMicron], 2)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
utl::info FLW 10 [format "Logic %.0f um2, macros 11236 um2, core %.0f um2: %.1f%% before scan and repair, about %.1f%% routed." \
    $logic_area $core_area [expr {100.0 * ($logic_area + 11236) / $core_area}] [expr {100.0 * (1.56 * $logic_area + 11236) / $core_area}]]

# MACROS
# Record macros in a row along the north edge, mirrored (MY), and index macros along the south
# edge, turned (R180): both rows have their pins to the east and their read data towards the
# band between them. Each macro has an 8 um channel east of it. The south row sits where its
# turned pins fall on M4 tracks (0.024 um off the 0.048 um grid), the north row on the grid.
#
# Both rows start at the core's west edge. The macros' west edges carry no pins, so a strip west
# of the rows would hold cells far from both the macro pins and the spine pins. With the rows at the west edge every cell lies between a macro
# pin edge and the east pins, and the band and the east strip run at most 127 um from the last
# macro's pin edge to the pins.
proc macros_matching {pattern} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 4} {
        utl::error FLW 11 "Expected four $sram_master macros matching $pattern, found [llength $found]."
    }
    return [lsort -dictionary $found]
}
set record_macros [macros_matching u_home/*]
set index_macros [macros_matching u_index/*]

set macro_width 16.72
set macro_height 84.0
set channel 8.0
set left [expr {ceil($margin / 0.432) * 0.432}]
set north [expr {floor(([$core yMax] / 1000.0 - $macro_height) / 0.048) * 0.048}]
set south [expr {$margin}]
foreach record $record_macros index $index_macros column {0 1 2 3} {
    set x [expr {ceil(($left + $column * ($macro_width + $channel)) / 0.432) * 0.432}]
    place_macro -macro_name $record -location [list $x $north] -orientation MY -exact
    place_macro -macro_name $index -location [list $x $south] -orientation R180 -exact
}

# CHANNELS
# Soft blockages keep the global placer's logic out of the channels, whose tracks serve the
# macro pins. Legalization and repair may still put cells there, such as SRAM hold buffers.
# A partial blockage does not serve: the detailed placer takes it as hard and then cannot
# move the cells that the global placer left deep inside.
foreach name [concat $record_macros $index_macros] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMax] / 1000.0}]
    create_blockage -region [list $x0 [expr {[$box yMin] / 1000.0}] [expr {$x0 + $channel}] [expr {[$box yMax] / 1000.0}]] \
        -soft
}

# PIN STRIP
# The global placer packs the port flops against the pins, and the clock stage's hold repair
# then fills the strip inside the chunk pins with delay cells. On the RTL of 1e34d15 the cells
# there covered 90 to 110% of the rows from x 212 to 224 um, and global routing left 91
# overflows in the gcells at x 215 to 218 um, y 143 to 169 um (slice-groute-14). A soft
# blockage keeps the global placer's logic out of the strip along the pins, so that only
# legalized and repair cells go there.
set pin_bottom 124.0
set pin_top 232.0
set strip 10.0
create_blockage -region [list [expr {[$core xMax] / 1000.0 - $strip}] $pin_bottom [expr {[$core xMax] / 1000.0}] $pin_top] -soft

# TAPS
# Rows stop 1 um short of each macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.0

# PINS
# Every pin is on the east edge, between 124 and 232 um, which faces the spine in the lower
# copies. Groups run from the south in the order of the units behind them: ingress and
# requests, the chunk beat, clock, reset, test and verdicts, then responses and write-backs,
# which serve the record home at the north. Each bus keeps its bit order, so the pin order is
# part of the abstract and does not move with the placement.
set groups {
    {cfg_slice_id* cfg_epoch_tick desc_*}
    {req_*}
    {chunk_*}
    {clk rst_n scan_en test_mode scan_in* scan_out* verdict_* evt_*}
    {rsp_rx_*}
    {rsp_tx_*}
    {wb_rx_*}
    {wb_tx_*}
}
set ports [lmap port [$block getBTerms] {$port getName}]
set total 0
set group_ports {}
foreach patterns $groups {
    set names {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    set ports [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
    lappend group_ports $names
    incr total [llength $names]
}
if {[llength $ports]} {
    utl::error FLW 12 "Ports in no pin group: $ports"
}
# Slots are every other track of M4 (0.048 um pitch) and M6 (0.064 um), merged by height,
# about 18 a um. The pins take slots spread evenly over the range, in group order.
set slots {}
foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
    for {set y [expr {$offset + ceil(($pin_bottom - $offset) / $pitch) * $pitch}]} {$y <= $pin_top} {set y [expr {$y + $pitch}]} {
        lappend slots [list $layer [format %.3f $y]]
    }
}
set slots [lsort -real -index 1 $slots]
if {[llength $slots] < $total} {
    utl::error FLW 13 "$total pins for [llength $slots] slots."
}
set index 0
foreach name [concat {*}$group_ports] {
    lassign [lindex $slots [expr {$index * [llength $slots] / $total}]] layer y
    set thickness [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$width - 0.15}] $y] \
        -pin_size [list 0.3 $thickness] -force_to_die_boundary
    incr index
}

# SCAN FLOPS
swap_scan_flops

# CHECKS
check_macros
save_stage floorplan
