source [file dirname [info script]]/settings.tcl

set design $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBERTY
# One corner (SS, TT or FF), or several for repair, the standard cells first so that the
# session's units are ps and fF. The kit's Liberty has timing groups on output pins, which
# OpenSTA reports and ignores (STA-1212), its corners differ in a few XOR and XNOR arcs
# (STA-1111), and the SRAM's one typical view serves every corner (STA-1140).
proc read_libraries {corners} {
    global sram_lib build design
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args [expr {$several ? [list -corner $corner] : {}}]
        foreach lib [cell_libs $corner] {
            read_liberty {*}$corner_args $lib
        }
        read_liberty {*}$corner_args $sram_lib
        if {$design eq "sat_top"} {
            read_liberty {*}$corner_args $::env(SLICE_BUILD)/sat_slice_$corner.lib
        }
    }
}

# Repair avoids the cells that synthesis avoids. Set once the design is linked.
proc set_cell_choice {} {
    global dont_use
    foreach pattern $dont_use {
        set_dont_use [get_lib_cells -quiet */$pattern]
    }
}

# LEF
proc read_lefs {} {
    global tech_lef sram_lef design
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    read_lef $sram_lef
    if {$design eq "sat_top"} {
        read_lef $::env(SLICE_BUILD)/sat_slice.lef
    }
}

# PARASITIC ESTIMATES
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops power analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# STRICT SDC
# A get_* that matches nothing only warns in OpenSTA. Here it stops the stage, as does any
# other STA warning while the file is read.
proc read_sdc_strict {file} {
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
        utl::error STA $id $message
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn
    if {$failed} {
        error "$file: $message"
    }
    if {[regexp -line {^.*\[WARNING STA-.*$} $log line]} {
        error "$file: $line"
    }
}

# CONSTRAINT COVERAGE
# Any unconstrained endpoint, unclocked register, combinational loop or clock fault that
# check_setup finds stops the stage.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        utl::error FLW 25 "check_setup is not clean."
    }
}

# MACRO LEGALITY
# Every macro lies inside the core, on the placement grid, fixed, and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            utl::warn FLW 20 "Macro $name is not fixed."
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 21 "Macro $name leaves the core."
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width} {
            utl::warn FLW 22 "Macro $name is off the site grid."
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::warn FLW 23 "Macros $name and $other overlap."
                incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults} {
        utl::error FLW 24 "$faults macro placement faults."
    }
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on its net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net."
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 31 "$open supply pins are not connected."
    }
}

# CHECKPOINTS
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.tmp
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
}
