# The SDC leaves out its driving cells in this session, since
# write_timing_model would add the clock port's driver to every arc.
set ::nce_abstract_view 1
source $::env(FLOW_DIR)/open.tcl

# TIMING MODEL
# The test controls stay released as in the flow, so the model keeps the
# scan arcs that the top times in shift mode. Until the block is routed and
# its tree built, the arcs rest on placement estimates of the wires and an
# ideal clock, so the top must read them as estimates.
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(STAGE_OUT)
