source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/input_diodes.tcl

# INPUT DIODES (flow/input_diodes.tcl)
# Once the clock tree stands and before the signals are routed, each SRAM
# input gets its diode, and the clock port's diode, fixed beside its pin
# since the stitching stage, joins the port's net.
set block [ord::get_db_block]
protect_inputs $block
detailed_placement
check_placement -verbose
report_input_diodes $block $::env(BUILD_DIR)/reports/input_diodes.rpt
write_db $::env(STAGE_OUT)
