# SHIFT CLOCKS
# The tester drives clk_i and pclk_i from one scan clock, in phase, so paths
# between them are timed as synchronous. A lockup latch covers the domain
# change in the chain.
create_clock -name clk_i -period 40.0 [get_ports clk_i]
set_clock_uncertainty -setup 0.30 [get_clocks clk_i]
set_clock_uncertainty -hold 0.05 [get_clocks clk_i]
create_clock -name pclk_i -period 40.0 [get_ports pclk_i]
set_clock_uncertainty -setup 0.30 [get_clocks pclk_i]
set_clock_uncertainty -hold 0.05 [get_clocks pclk_i]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: every flop takes SCD, every clock gate is open and the reset
# synchronizers pass the raw resets.
set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 1 [get_ports scan_en_i]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_i]
set apb [at_mean_arrival pclk_i]

# RESETS
# The tester holds both resets inactive through shift, because under
# test_mode_i they pass the synchronizers and reach every register's clear
# directly.
set_case_analysis 1 [get_ports rst_ni]
set_case_analysis 1 [get_ports presetn_i]

# SCAN PORTS
# The flow releases the case analysis on the test controls, so they carry a
# budget as well.
set test_ports [get_ports {scan_en_i test_mode_i}]
set_input_delay {*}$core -max 4.0 $test_ports
set_input_delay {*}$core -min 0.0 $test_ports
set_input_delay {*}$core -max 10.0 [get_ports {scan_in_i[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in_i[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out_o[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out_o[*]}]

# FUNCTIONAL PORTS
# They keep their functional budgets, since the boundary registers behind
# them shift as well.
set l1_inputs [get_ports {l1_gnt_i l1_rvalid_i l1_rdata_i[*]}]
set_input_delay {*}$core -max 6.3 $l1_inputs
set_input_delay {*}$core -min 0.0 $l1_inputs
set l1_outputs [get_ports {l1_req_o l1_we_o l1_addr_o[*] l1_wdata_o[*]}]
set_output_delay {*}$core -max 6.3 $l1_outputs
set_output_delay {*}$core -min 0.0 $l1_outputs
set safety_outputs [get_ports {fault_ce_o fault_ue_o fault_mismatch_o irq_o}]
set_output_delay {*}$core -max 4.9 $safety_outputs
set_output_delay {*}$core -min 0.0 $safety_outputs
set apb_inputs [get_ports {apb_psel_i apb_penable_i apb_pwrite_i apb_paddr_i[*] apb_pwdata_i[*]}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata_o[*] apb_pready_o apb_pslverr_o}]
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
