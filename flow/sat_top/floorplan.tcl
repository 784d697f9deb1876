source [file dirname [info script]]/../open.tcl
source [file dirname [info script]]/../scan.tcl

# DESIGN
read_lefs
read_libraries SS
read_verilog $build/synth.v
link_design $design
read_sdc_strict flow/sdc/sat_top_func.sdc

# OUTLINE
# The die is 590 x 486 um: two 226 um slices with 4 um to the die edge and 6 um to the spine
# on each side (2 x 236 um), and the spine between them as the die's middle fifth (118 um). The
# notch is that fifth of the width by a quarter of the height (118 x 121.5 um, x 236 to 354)
# at the bottom centre, around the classifier. The die and the core are both that notched
# polygon, so the rows stop at the notch. The die's box is the bounding rectangle, and an
# obstruction on every layer keeps the grid and the wires out of the notch.
set width 590.0
set height 486.0
set notch_left 236.0
set notch_right 354.0
set notch_top 121.5
set margin 1.08
proc notched {inset} {
    global width height notch_left notch_right notch_top
    return [list $inset $inset \
        [expr {$notch_left - $inset}] $inset \
        [expr {$notch_left - $inset}] [expr {$notch_top + $inset}] \
        [expr {$notch_right + $inset}] [expr {$notch_top + $inset}] \
        [expr {$notch_right + $inset}] $inset \
        [expr {$width - $inset}] $inset \
        [expr {$width - $inset}] [expr {$height - $inset}] \
        $inset [expr {$height - $inset}]]
}
initialize_floorplan -site $site -die_area [notched 0] -core_area [notched $margin]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $notch_left] 0 [ord::microns_to_dbu $notch_right] [ord::microns_to_dbu $notch_top]
    }
}

# SLICES
# Each 226 x 235 um slice is 4 um from the die edge, 8 um from its neighbour above or below
# (4 + 235 + 8 + 235 + 4 = 486 um) and 6 um from the spine, the die's middle fifth above the
# notch. The right-hand copies are mirrored (MY), so
# that every copy has its pins on the spine side. Heights are snapped to 0.192 um, where the
# M4 and M6 tracks of the slice and the top coincide, and x to the placement sites.
set slice_width 226.0
set slice_height 235.0
proc on_sites {x} {
    global margin
    return [expr {$margin + round(($x - $margin) / 0.054) * 0.054}]
}
proc on_tracks {y} {
    return [expr {ceil($y / 0.192) * 0.192}]
}
set left [on_sites 4.05]
set right [on_sites [expr {$width - 4.0 - $slice_width}]]
set lower [on_tracks 4.0]
set upper [on_tracks [expr {$lower + $slice_height + 8.0}]]
foreach {name x y orientation} [list \
    u_slice0 $left $lower R0 \
    u_slice1 $left $upper R0 \
    u_slice2 $right $lower MY \
    u_slice3 $right $upper MY] {
    set slice [get_cells $name]
    if {[get_property [get_lib_cells -of_objects $slice] name] ne "sat_slice"} {
        utl::error FLW 14 "$name is not a sat_slice."
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 \
    -halo_width_y 2.0

# PINS
# Pins sit in rows of slots on every other track of two layers, spread evenly from one end of
# the row to the other in the order given. Ingress enters on the notch's top edge, verdicts
# leave on the top edge above the spine, clock, resets and scan beside them, and AXI4-Lite on
# the left edge in the channel between u_slice0 and u_slice1.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc place_pin_row {names side from to at} {
    global height
    if {$side eq "horizontal"} {
        set layers {M5 0.012 0.096 M7 0.016 0.128}
    } else {
        set layers {M4 0.012 0.096 M6 0.016 0.128}
    }
    set slots {}
    foreach {layer offset pitch} $layers {
        for {set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$position <= $to} {set position [expr {$position + $pitch}]} {
            lappend slots [list $layer $position]
        }
    }
    set slots [lsort -real -index 1 $slots]
    if {[llength $slots] < [llength $names]} {
        utl::error FLW 15 "[llength $names] pins for [llength $slots] slots from $from to $to."
    }
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {$index * [llength $slots] / [llength $names]}]] layer position
        set thickness [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
        if {$side eq "horizontal"} {
            place_pin -pin_name $name -layer $layer -location [list $position [expr {$at + ($at < $height ? 0.15 : -0.15)}]] \
                -pin_size [list $thickness 0.3]
        } else {
            place_pin -pin_name $name -layer $layer -location [list [expr {$at + 0.15}] $position] \
                -pin_size [list 0.3 $thickness]
        }
        incr index
    }
}

place_pin_row [port_names {desc_* chunk_*}] horizontal [expr {$notch_left + 2}] [expr {$notch_right - 2}] $notch_top
place_pin_row [port_names {verdict_*}] horizontal [expr {$notch_left + 20}] [expr {$notch_right - 20}] $height
place_pin_row [port_names {clk rst_n clk_axi rst_axi_n scan_en test_mode}] horizontal [expr {$notch_left - 12}] [expr {$notch_left - 2}] $height
place_pin_row [port_names {scan_in* scan_out*}] horizontal [expr {$notch_right + 2}] [expr {$notch_right + 12}] $height
# The AXI4-Lite slave is placed freely and strings out along the channel. A placement region
# cannot hold it on this die, because the global placer counts the notch's 14,200 um2 blockage
# into the fixed area of every region. A 40 x 100 um region got a target density below zero
# (GPL-0302) and diverged (GPL-0307), and the regions large enough for that count left cells
# that the detailed placer could not legalize (DPL-0036, DPL-0017).
set channel_bottom [expr {$lower + $slice_height}]
place_pin_row [port_names {axi_*}] vertical [expr {$channel_bottom + 1}] [expr {$upper - 1}] 0

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 16 "Ports without a pin: $unplaced"
}

# SCAN FLOPS
swap_scan_flops

# CHECKS
check_macros
save_stage floorplan
