set platform $::env(PLATFORM_DIR)
set_thread_count 8

# LIBRARIES
# One corner a session, the slow one unless CORNER names another. The SRAMs
# are characterised for their fast corner at -55 C, the cells at -40 C.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_$macro_corner.lib
}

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

# Cells that the kit's flow keeps out of repair. The clock gates come only
# from synthesis.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PARASITICS AND LAYERS
# The netlist has no tracks yet: the floorplan sets its layers once it makes
# them. A partition routes up to Metal5, unless TOP_ROUTING_LAYER names another.
source $platform/setRC.tcl
set top_routing_layer [expr {[info exists ::env(TOP_ROUTING_LAYER)] ? $::env(TOP_ROUTING_LAYER) : "Metal5"}]
if {!$from_netlist} {
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
  set_global_routing_layer_adjustment Metal2-$top_routing_layer 0.3
}
