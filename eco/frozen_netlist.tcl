source flow/settings.tcl

# Without the taps and fillers, which have no logic
read_db $::env(ECO_FROM)
set physical [list TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]]
foreach vt $vt_flavours {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $::env(BUILD)/frozen.v
