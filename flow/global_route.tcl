source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# LAYER ADJUSTMENTS
# Crowding Metal2 slows detailed routing most, so the global router leaves
# most of its tracks free. The placer has used the flat 0.3 of open.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15

# GLOBAL ROUTE
# The clock stays ideal: no tree is built yet.
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Setup is repaired to 0.3 ns of slack, which the clock tree and detailed
# routing will take back. With 0.05 ns the ECC flag paths from the bank
# select ended 0.1 ns short on a fresh route. A second round repairs what
# legalisation and the rerouted nets have moved.
foreach round {1 2} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose

# FINAL ROUTE
# The repaired placement is routed afresh, so the overflow and timing below
# are those that a later stage sees when it routes the same database.
utl::teeStringBegin
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
set handle [open $reports/grt_overflow.rpt w]
puts -nonewline $handle [utl::teeStringEnd]
close $handle
estimate_parasitics -global_routing

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
puts "instances: [llength [$block getInsts]]"

write_db $::env(STAGE_OUT)
