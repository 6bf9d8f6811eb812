source $::env(FLOW_DIR)/open.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns
report_design_area
write_db $::env(STAGE_OUT)
