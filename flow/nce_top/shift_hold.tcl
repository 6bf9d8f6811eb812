source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report_corners.tcl

# SHIFT-MODE HOLD
# This stage reads the shift constraints, in which both clock pins carry the
# one scan clock, and repairs hold on them. With the APB tree built to the
# core tree's mean arrival, the paths between APB and core registers are
# still timed against the spread of each tree's arrivals, which the
# functional constraints leave unchecked (the domains are asynchronous
# there). The kit's Liberty gives each scan flop's D its hold check whatever
# the scan enable, so functional D pins are repaired as well as SCD. The
# stages after this one time mode func again and repair its setup.
estimate_parasitics -placement
report_corners shift_start
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners shift
report_design_area
write_db $::env(STAGE_OUT)
