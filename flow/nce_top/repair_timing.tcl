source $::env(FLOW_DIR)/open.tcl

# SETUP REPAIR AT PLACEMENT
# The top's operands of the requantizer (SCALE to four 24x16 multipliers) and
# its long column nets leave weak drivers after repair_design alone. Sizing and
# buffering here reach the placed target before global routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 5

report_worst_slack -max
report_tns
write_db $::env(STAGE_OUT)
