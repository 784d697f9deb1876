set database $::env(DATABASE)
set netlist $::env(NETLIST)

if {![file exists $database]} {
    puts "MISS no database $database"
    exit 2
}
read_db $database
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fill and decap have no signal pins and no model, so their instances are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog $netlist.full
set input [open $netlist.full]
set output [open $netlist.tmp w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s+\(\);$} $line - master] && $master in $physical} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $netlist.full
file rename -force $netlist.tmp $netlist
puts "netlist $netlist from $database, $dropped physical cells left out"

# PARASITICS
# A routed database also gives its extracted SPEF. ASAP7 has one set of extraction rules, so
# one file serves both corners.
set spef [file rootname $netlist].spef
file delete $spef
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
    puts "parasitics $spef"
}
