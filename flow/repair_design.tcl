source $::env(FLOW_DIR)/open.tcl

# ELECTRICAL REPAIR
# The margins keep the SRAM inputs clear of their 0.6 ns slew limit once
# detailed placement has moved the drivers.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

report_floating_nets
report_design_area
write_db $::env(STAGE_OUT)
