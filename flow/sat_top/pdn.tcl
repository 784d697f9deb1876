source [file dirname [info script]]/../open.tcl

read_db $build/floorplan.odb
read_libraries SS

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 and M6 straps for the spine's cells, as in the slices. M7 straps
# run upright over the whole die, slices included, 10.8 um apart, so that a pair takes 1.2 um
# in each 10.8 um and leaves the rest of M7 to the spine's signals that cross the slices' east
# strips. M8 and M9 carry power only. The M9 pairs stand 10.8 um apart; every fourth pair lies
# under a column of the bump array, whose 16 um bumps feed them 43.2 um apart.
#
# Static drop: sign-off feeds each slice's current in at the midpoint of each of its M6 supply
# straps, so the whole slice's current enters the top's grid along the slice's middle line. With
# M7 and M8 21.6 um apart and M9 43.2 um apart (the layout of top-signoff-4) the check read
# 6.53% on VDD against the top's 2.5% share. Trials of OpenROAD's analyze_power_grid on the
# power grid stage alone (top-ir-trial-1 in runs/runs.rst; its script was not kept, so the
# figures are estimates that sign-off's ir check on the routed top replaces), with the kit's
# sheet resistances, the slices at 80.2 mW each and the bump points of signoff/sat_top.toml as
# sources, read 6.69% on VDD for that grid; with M7 at 10.8 um 3.92%; with that M7 offset so
# that a VDD strap stands within 0.5 um of each slice's middle line (x 117.05 and 473.02 um)
# 3.12%; with M8 at 5.4 um as well 2.26% (2.07% on VSS); with M9 at 10.8 um as well 2.17% and
# 2.00%. M8 and M9 hold no signal wires, so their pitch costs no routing; M7's halved pitch
# takes another 5.5% of the M7 tracks from the spine's vertical wires over the east strips.
# These figures leave out the spine's own cells.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 7.33
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the deck's cut
# spacing, so these connections get a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# The slices' supply pins are their M6 straps, which the M7 straps cross. The halo is 2 um on
# the pin sides and 0.5 um above and below, since the top's rows start 2 um out from the
# slices there. With 2 um all round, pdngen dropped the M2 to M5 vias of the lowest VDD rail in
# the 8 um strip between stacked slices (PDN-0195) and left only 32 nm M6 slivers without M5
# vias in the strips along the die's north and south edges, so those rails hung on M1 and M2
# from the spine (run top-pdn-1).
define_pdn_grid -name slices -macro -cells sat_slice -halo {2.0 0.5 2.0 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
save_stage pdn
