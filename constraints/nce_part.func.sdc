# CORE CLOCK
create_clock -name clk_i -period 9.71 [get_ports clk_i]
set_clock_uncertainty -setup 0.30 [get_clocks clk_i]
set_clock_uncertainty -hold 0.05 [get_clocks clk_i]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan is off in functional mode: the scan multiplexers select D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_ports scan_en_i]

# PORT ELECTRICAL
# Views for the top are written from a session that sets
# ::nce_abstract_view, because write_timing_model would count the driving
# cell of clk_i into every arc of the abstract, and the outputs' load into
# every clock-to-output arc: with the 10 fF set here before the wires were
# read, each such arc came out 12 to 18 ps late at the slow corner, and a
# later set_load 0 did not remove it (view-test-2).
if {![info exists ::nce_abstract_view] || !$::nce_abstract_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_i]

# RESET
# rst_ni is released by the top's synchronizer on clk_i, so recovery and
# removal are timed against it like a registered input.
set_input_delay {*}$outside -max 4.0 [get_ports rst_ni]
set_input_delay {*}$outside -min 0.0 [get_ports rst_ni]

# WEIGHT WRITES
set load_ports [get_ports {load_en_i load_addr_i[*] load_data_i[*]}]
set_input_delay {*}$outside -max 4.0 $load_ports
set_input_delay {*}$outside -min 0.0 $load_ports

# ISSUE
set issue_ports [get_ports {iss_valid_i iss_first_i iss_last_i iss_raddr_i[*]}]
set_input_delay {*}$outside -max 4.0 $issue_ports
set_input_delay {*}$outside -min 0.0 $issue_ports

# HALT
# halt_i comes straight from the top's mismatch register and ends on the D
# pins of the issue valid registers. The top keeps 3.0 ns of the cycle.
set_input_delay {*}$outside -max 3.3 [get_ports halt_i]
set_input_delay {*}$outside -min 0.0 [get_ports halt_i]

# ACTIVATIONS
set activation_ports [get_ports {act_load_i act_col_i[*] act_data_i[*]}]
set_input_delay {*}$outside -max 4.0 $activation_ports
set_input_delay {*}$outside -min 0.0 $activation_ports

# DRAIN AND ECC
set result_ports [get_ports {drn_valid_o drn_data_o[*] drn_sat_o ecc_ce_o ecc_ue_o}]
set_output_delay {*}$outside -max 4.0 $result_ports
set_output_delay {*}$outside -min 0.0 $result_ports

# SCAN PORTS
# The flow releases the case analysis on the test controls, so they carry a
# budget as well.
set test_ports [get_ports {scan_en_i test_mode_i}]
set_input_delay {*}$outside -max 4.0 $test_ports
set_input_delay {*}$outside -min 0.0 $test_ports
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in_i[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in_i[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out_o[*]}]
