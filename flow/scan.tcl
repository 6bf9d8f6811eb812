source $::env(FLOW_DIR)/open.tcl

# SCAN FLOPS
# Flops are swapped for their scan equivalents here, ahead of the power grid,
# because scan_replace fails on IHP once the grid exists. The chains are
# stitched after global placement, in the order the flops were placed.
scan_replace

report_design_area
write_db $::env(STAGE_OUT)

