# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set site asap7sc7p5t

# Threshold flavours, the first gives flops, tie cells and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc cell_lefs {} {
    global platform_dir vt_flavours
    set lefs {}
    foreach vt $vt_flavours {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $lefs
}

# Liberty of one corner (SS, TT or FF) for every flavour
proc cell_libs {corner} {
    global lib_dir vt_flavours vt_names
    set libs {}
    foreach vt $vt_flavours {
        set name [dict get $vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend libs $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $libs
}

# CELL CHOICE
# DFFHQx4 has no scan twin, the async flop has no scan flavour, and SDF and ICG cells
# appear only where the RTL or the scan step puts them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ*}
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L

# ROUTING LAYERS
set min_layer M2
set partition_top_layer M6
set top_top_layer M7
