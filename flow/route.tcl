source $::env(FLOW_DIR)/open.tcl
source [file dirname [info script]]/report_corners.tcl
source [file dirname [info script]]/input_diodes.tcl

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# LAYER ADJUSTMENTS
# The same as at the global route stage, which was judged on them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15

# The top's signals cross the SRAM strips of the activation banks on
# TopMetal1 alone, so it gets that layer's whole capacity. With a corridor
# of three halos its global route had not converged after fifty congestion
# iterations (top-route-2), and five left 500 tracks that the detailed
# router did not clear (top-route-5). With five halos, ten iterations left
# 43 tracks at the global route stage (top-grt-9), so twenty are run here.
set route_options {}
if {$top_routing_layer eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.0
  set route_options {-allow_congestion -congestion_iterations 20}
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_corners route_grt

# REPAIR ON ROUTED WIRES
# The tree's wires are now routed, so setup and hold are repaired once more
# at both corners before the wires are fixed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100
# At the top, hold repair on the global route's wires had not finished its
# first pass after 25 minutes (1,429 endpoints, top-route-3), so the top
# leaves hold to the ECO on the extracted wires.
if {$top_routing_layer ne "TopMetal1"} {
  repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
}
global_route -start_incremental
# A repair may have split a net with an input diode: see that each input
# still has its own (flow/input_diodes.tcl).
protect_inputs $block
detailed_placement
global_route -end_incremental {*}[lrange $route_options 0 0]
estimate_parasitics -global_routing
check_placement -verbose
report_corners route_repaired

# ANTENNAS
# The ratio margin leaves room for the detailed router's longer wires. At
# the top, antenna repair stopped on the congestion that the global route
# then left over bank A (GRT-0232, top-route-4), and the ECO's first pass
# repaired 283 nets after detailed routing instead; in clean-7c the diodes
# and their nets, routed again in a nearly full bank A, left 125 shorts
# there. The global route above now ends without overflow, so the top
# repairs here as well, before any detailed wire exists.
set antenna_rounds {1 2}
if {$top_routing_layer eq "TopMetal1"} {
  set antenna_rounds {}
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# DETAILED ROUTE
# The router takes its layers from open.tcl and reaches Metal1 pins from
# Metal2. Antennas that the detailed wires still break get diodes and a
# further routing round, at most two.
# At the top the router's passes take three to five minutes each, so it
# stops after twenty and the violations left are listed from its report.
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
if {$top_routing_layer eq "TopMetal1"} {
  lappend route_args -droute_end_iter 20
}
detailed_route {*}$route_args
foreach round $antenna_rounds {
  set violations [check_antennas -report_file $reports/route_antennas.rpt]
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.rpt

# The router's patches are lost once parasitics are extracted, so the
# database is written first.
write_db $::env(STAGE_OUT)

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics $::env(BUILD_DIR)/[file rootname [file tail $::env(STAGE_OUT)]]
report_corners route
report_design_area
puts "instances: [llength [$block getInsts]]"
