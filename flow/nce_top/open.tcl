set platform $::env(PLATFORM_DIR)
set views $::env(PART_VIEW_DIR)
set_thread_count 8

# LIBRARIES
# The partitions are read as their abstract and their slow timing model.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $views/nce_part_slow.lib

# DESIGN
set from_netlist [expr {[file extension $::env(STAGE_IN)] ne ".odb"}]
if {!$from_netlist} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $views/nce_part.lef
  read_verilog $::env(STAGE_IN)
  link_design $::env(LEVEL)
}

# CONSTRAINTS
# A constraint that matches nothing only warns in OpenSTA: stop on it here.
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "$::env(SDC_FUNC): $warning"
}

# The test controls are released in every stage of the flow, so that the
# resizer buffers the scan enable and hold repair sees the shift paths.
# Sign-off holds them per mode. They switch only between shift cycles of
# 40 ns, so here their paths get four core cycles for setup and keep the
# hold check at the launch edge.
set test_controls [get_ports {scan_en_i test_mode_i}]
unset_case_analysis $test_controls
set_multicycle_path 4 -setup -from $test_controls
set_multicycle_path 3 -hold -from $test_controls

# The test controls carry core-clock input delays, so their paths into the
# APB domain would fall under the one-cycle bound of the clock crossings,
# which takes precedence over a multicycle path. This bound gives them the
# same four cycles.
set_max_delay [expr {4 * [get_property [get_clocks clk_i] period]}] -from $test_controls -to [get_clocks pclk_i]

# Cells that the kit's flow keeps out of repair. The clock gates come only
# from synthesis.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PARASITICS AND LAYERS
# The top routes signals up to TopMetal1 and keeps TopMetal2 for its grid.
# The netlist has no tracks yet: the floorplan sets its layers once it makes them.
source $platform/setRC.tcl
if {!$from_netlist} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
}
