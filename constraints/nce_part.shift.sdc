# SHIFT CLOCK
create_clock -name clk_i -period 40.0 [get_ports clk_i]
set_clock_uncertainty -setup 0.30 [get_clocks clk_i]
set_clock_uncertainty -hold 0.05 [get_clocks clk_i]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: every flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports test_mode_i]
set_case_analysis 1 [get_ports scan_en_i]

# PORT ELECTRICAL
# Views for the top are written from a session that sets
# ::nce_abstract_view, because write_timing_model would count the driving
# cell of clk_i into every arc of the abstract.
if {![info exists ::nce_abstract_view] || !$::nce_abstract_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_i]

# SCAN PORTS
# The flow releases the case analysis on the test controls, so they carry a
# budget as well.
set test_ports [get_ports {scan_en_i test_mode_i}]
set_input_delay {*}$outside -max 4.0 $test_ports
set_input_delay {*}$outside -min 0.0 $test_ports
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in_i[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in_i[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out_o[*]}]

# FUNCTIONAL PORTS
# They keep their functional budgets, since the same boundary registers
# shift and the top drives them from its own chains.
set functional_inputs [get_ports {rst_ni load_* iss_* act_*}]
set_input_delay {*}$outside -max 4.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_input_delay {*}$outside -max 3.3 [get_ports halt_i]
set_input_delay {*}$outside -min 0.0 [get_ports halt_i]
set functional_outputs [get_ports {drn_* ecc_*}]
set_output_delay {*}$outside -max 4.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
