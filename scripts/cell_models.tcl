yosys -import
source [file dirname [info script]]/../flow/settings.tcl

# Behavioural models of every cell flavour from the slow corner's Liberty. The Liberty gives no
# function for the clock gate, so its model is the project's own file.
foreach lib [cell_libs SS] {
    read_liberty -ignore_miss_func $lib
}
select -assert-none ICG*
write_verilog -noattr $::env(MODELS)
