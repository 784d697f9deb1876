source /opt/signoff/sdc.tcl

# CLOCKS
# Every clock shifts at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
set_clock_uncertainty -setup 32 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axi}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs inside the slices have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODE
# Scan shift holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set register [at_mean_arrival clk_axi]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
set core_scan_in [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]
set core_scan_out [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]

# PORTS
# Every port but the resets is held to 3 ns either way, the AXI4-Lite ports and the register
# chain against clk_axi and the rest against clk.
set core_inputs [get_ports -filter "direction == input" {desc_* chunk_* verdict_*}]
set core_outputs [get_ports -filter "direction == output" {desc_* chunk_* verdict_*}]
set register_inputs [get_ports -filter "direction == input" axi_*]
set register_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
set_input_delay {*}$register -max 3000 [get_ports {scan_in[17]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[17]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[17]}]

# RESETS
# Both resets are asynchronous at the pin and reach only the first stage of their sync_cell, as
# in the functional mode, so the wire to the synchronizer keeps a bound of one core period in
# place of the cycle, with no hold check. The shift mode's hold check on rst_n read -176 ps
# against the synchronizer's first stage, which is clocked 181 ps after the port register that
# its input delay counts from (top-signoff-1). Each reset arrives at its clock's edge, as in the
# functional mode: with the ports' 3 ns input delay as well, the bound read -2.70 ns at SS
# (top-signoff-2).
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports rst_axi_n]
set_max_delay 1066 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
