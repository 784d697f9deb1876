yosys -import
source [file dirname [info script]]/settings.tcl

set design $::env(LEVEL)
set build $::env(BUILD)
set rtl_files [split [string trim [read [open $build/rtl_files.txt]]] "\n"]

# LIBRARIES
# Synthesis sees the slow corner only, so ABC sizes for the sign-off corner.
set libs [concat [cell_libs SS] [list $sram_lib]]
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# READ
# The top sees the hardened partition as a black box.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
if {$design eq "sat_top"} {
    lappend slang_args --blackboxed-module sat_slice
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Each module keeps its boundary, so cells stay countable by unit. State registers keep the
# RTL's encoding (-nofsm): recoded one-hot, the sequencer's engine_phase and scrub_state, the
# home unit's op2 and the walker's address_mode lost their partners in the partition's rtl check
# (slice-signoff-3 and slice-signoff-4).
synth -top $design -nofsm -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# FLOPS
# Each flop is named after the register bit that it drives, so that the netlist's registers
# match the RTL's by name.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# GATES
# ABC maps for delay at the core period (ps) with LVT and RVT only. SLVT is left to timing
# repair, to stay under the SLVT share of the cell count.
set abc_libs {}
foreach lib [cell_libs SS] {
    if {![string match *_SLVT_* $lib]} {
        lappend abc_libs -liberty $lib
    }
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D 1066 -constr $build/abc.constr {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge

# BLACK BOX PARAMETERS
# The front end leaves a parameter on each black-box instance, which the partition does not have
# and OpenSTA's reader does not take.
if {$design eq "sat_top"} {
    setparam -unset k t:sat_slice
}

# CONSTANTS AND FEEDTHROUGHS
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $buffer_cell A Y

# CHECKS AND REPORTS
check -assert -mapped
tee -q -o $build/synth_stat.txt stat {*}$liberty_args
tee -q -o $build/synth_hierarchy.txt stat -hierarchy {*}$liberty_args

# CELLS BY MODULE
# Instance path, cells with and without submodules, and area with submodules (um2).
set report [read [open $build/synth_hierarchy.txt]]
set table [open $build/cells_by_module.txt w]
set rows {}
foreach {- name} [regexp -all -inline -line {^=== (\S+) ===$} $report] {
    set block [string range $report [string first "=== $name ===" $report] end]
    if {![regexp -line {^\s+(\d+)\s+\S+\s+(\d+|-)\s+\S+\s+cells$} $block - cells local]
        || ![regexp {Chip area for [^:]*: (\S+)} $block - area]} {
        error "no cell count for $name in $build/synth_hierarchy.txt"
    }
    lappend rows [list $name $cells $local $area]
}
puts $table [format "%-64s %8s %8s %10s" module cells local area_um2]
foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts $table [format "%-64s %8s %8s %10.1f" {*}$row]
}
close $table

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
