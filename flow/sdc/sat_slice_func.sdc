source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODE
# Sign-off holds the test ports at their functional values. The flow leaves them free, so that
# shift paths get hold repair in the same session.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The clock has no driving cell, so the abstract's arcs leave out the clock port's driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {rst_n scan_* test_mode cfg_* desc_* chunk_* req_* rsp_* wb_*}]
set_load 5 [all_outputs]

# The timing views for the top are written without a driver on the clock, which the model
# would count into every arc.
if {![info exists ::env(SLICE_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# SPINE BUDGETS
# Every input is registered at its port flop and every output comes from a flop. The spine takes
# 500 ps to bring a registered message to the pin, and 817 ps from the pin to its next flop.
set outside [at_mean_arrival clk]

# RESET AND CONFIGURATION
set_input_delay {*}$outside -max 500 [get_ports {rst_n cfg_slice_id[*] cfg_epoch_tick}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_slice_id[*] cfg_epoch_tick}]

# INGRESS
set_input_delay {*}$outside -max 500 [get_ports {desc_valid desc_data[*] chunk_valid chunk_lanes[*] chunk_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*] chunk_valid chunk_lanes[*] chunk_data[*]}]
set_output_delay {*}$outside -max 817 [get_ports {desc_credit chunk_credit}]
set_output_delay {*}$outside -min 0 [get_ports {desc_credit chunk_credit}]

# CROSSBAR RECEIVE
set_input_delay {*}$outside -max 500 [get_ports {req_rx_valid req_rx_data[*] req_rx_answer_valid req_rx_answer_data[*] rsp_rx_valid rsp_rx_data[*] wb_rx_valid wb_rx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_rx_valid req_rx_data[*] req_rx_answer_valid req_rx_answer_data[*] rsp_rx_valid rsp_rx_data[*] wb_rx_valid wb_rx_data[*]}]
set_output_delay {*}$outside -max 817 [get_ports {req_rx_credit req_rx_answer_credit rsp_rx_credit wb_rx_credit}]
set_output_delay {*}$outside -min 0 [get_ports {req_rx_credit req_rx_answer_credit rsp_rx_credit wb_rx_credit}]

# CROSSBAR TRANSMIT
# The arbiter's ready comes back in the same cycle and gates the tx flop's enable, so it
# arrives late: 250 ps for valid to leave the slice and 400 ps in the spine.
set_output_delay {*}$outside -max 817 [get_ports {req_tx_valid req_tx_data[*] req_tx_answer_valid req_tx_answer_data[*] rsp_tx_valid rsp_tx_data[*] wb_tx_valid wb_tx_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_tx_valid req_tx_data[*] req_tx_answer_valid req_tx_answer_data[*] rsp_tx_valid rsp_tx_data[*] wb_tx_valid wb_tx_data[*]}]
set_input_delay {*}$outside -max 650 [get_ports {req_tx_ready req_tx_answer_ready rsp_tx_ready wb_tx_ready}]
set_input_delay {*}$outside -min 0 [get_ports {req_tx_ready req_tx_answer_ready rsp_tx_ready wb_tx_ready}]

# VERDICTS AND EVENTS
set_output_delay {*}$outside -max 817 [get_ports {verdict_valid verdict_data[*] evt_*}]
set_output_delay {*}$outside -min 0 [get_ports {verdict_valid verdict_data[*] evt_*}]

# SCAN
# The scan enable and test mode change only while the tester holds the clock, so in the flow,
# where they are left free, they take no share of the cycle. Sign-off holds them at 0.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 817 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# HOLD MARGIN AT THE INPUTS
# Only the clock-tree stage's hold repair sets ::input_hold_margin. The receive ports' flops,
# clocked after the mean arrival, missed hold by 29 ps at FF once routed (sign-off of the layout
# of 2bb5020), although repair at the tree had met them with its 10 ps margin. That repair
# therefore times the data inputs' hold this much earlier; sign-off, the views and every other
# stage read the budgets above.
if {[info exists ::input_hold_margin]} {
    set_input_delay {*}$outside -min [expr {-$::input_hold_margin}] [get_ports -filter "direction == input" {rst_n cfg_* desc_* chunk_* req_* rsp_* wb_* scan_in*}]
}
