set platform $::env(PLATFORM_DIR)
set_thread_count 8

# LIBRARIES
# The slow corner unless CORNERS names others. The stages from the clock
# tree on load the slow and the fast corner together, to repair setup and
# hold at once. The SRAMs are characterised for their fast corner at -55 C,
# the cells at -40 C.
set corners [expr {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $name]
  }
  read_liberty {*}$corner_option $platform/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_option $platform/lib/${macro}_[dict get $macro_corners $name].lib
  }
  if {[info exists ::env(PART_VIEW_DIR)]} {
    read_liberty {*}$corner_option $::env(PART_VIEW_DIR)/nce_part_$name.lib
  }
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
  if {[info exists ::env(PART_VIEW_DIR)]} {
    read_lef $::env(PART_VIEW_DIR)/nce_part.lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(LEVEL)
}

# CONSTRAINTS
# A constraint that matches nothing only warns in OpenSTA: stop on it here.
# Once the database holds a clock tree, ::clock_tree_built makes the SDC
# propagate the clock and count port budgets from its mean arrival. The
# clock tree stage reads the constraints again once it has built the tree.
#
# The test controls are released in every stage of the flow, so that the
# resizer buffers the scan enable and hold repair sees the shift paths.
# Sign-off holds them per mode. They switch only between shift cycles of
# 40 ns, so here their paths get four core cycles for setup and keep the
# hold check at the launch edge. At the top they carry core-clock input
# delays, so their paths into the APB domain would fall under the one-cycle
# bound of the clock crossings, which takes precedence over a multicycle
# path. A bound of four core cycles covers those.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FUNC)
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
    error "$::env(SDC_FUNC): $warning"
  }

  set ::test_controls [get_ports {scan_en_i test_mode_i}]
  unset_case_analysis $::test_controls
  set_multicycle_path 4 -setup -from $::test_controls
  set_multicycle_path 3 -hold -from $::test_controls
  if {[llength [get_clocks -quiet pclk_i]]} {
    set_max_delay [expr {4 * [get_property [get_clocks clk_i] period]}] -from $::test_controls -to [get_clocks pclk_i]
  }
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints

# EXTRACTED PARASITICS
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance and
# the fast one at 0.88 times, so each loaded corner reads a SPEF scaled
# alike. With the nominal extraction alone, a routed partition read 0.56 ns
# more setup slack here than at sign-off. The nominal SPEF is kept as well.
proc read_extracted_parasitics {spef_root} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 $::platform/rcx_patterns.rules
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef_root.spef
  # Each factor applies to the extracted values, not to those of the corner
  # before: divided by the slow factor, the fast SPEF came out at 0.786
  # (timing-compare-1).
  foreach name $::corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef ${spef_root}_$name.spef
  }
  read_corner_parasitics $spef_root
}

# Extraction rewrites the routed wires, so a stage that routes again reads
# the SPEFs that the stage before it wrote.
#
# With a built tree the SDC is read again on the extracted wires, because it
# picks the register nearest the mean clock arrival as it is read. Read on
# the bare database, the mean came 0.82 ns early at the slow corner and the
# port budgets counted from a register 0.08 ns before the real mean.
proc read_corner_parasitics {spef_root} {
  foreach name $::corners {
    read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $name] : {}}] ${spef_root}_$name.spef
  }
  if {$::clock_tree_built} {
    read_constraints
  }
}

# Cells that the kit's flow keeps out of repair. The clock gates come only
# from synthesis.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PARASITICS AND LAYERS
# The netlist has no tracks yet: the floorplan sets its layers once it makes
# them. A partition routes up to Metal5, unless TOP_ROUTING_LAYER names another.
source $platform/setRC.tcl

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# and the fast one at 0.88 times. Sessions with several corners scale the
# kit's estimates alike, so that repair sees the sign-off's wires: with
# nominal estimates, signals with long wires on weak drivers ended 0.6 ns
# worse at sign-off than in the flow.
if {[llength $corners] > 1} {
  set handle [open $platform/setRC.tcl]
  set rc_text [read $handle]
  close $handle
  set layer_rc [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text]
  set wire_rc [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rc_text]
  if {[llength $layer_rc] != 5 * 4 || [llength $wire_rc] != 2 * 4} {
    error "setRC.tcl no longer gives Metal1 to Metal5 and the signal and clock wires in the form read here"
  }
  foreach name $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
    foreach {- layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {- kind resistance capacitance} $wire_rc {
      set_wire_rc -corner $name -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
set top_routing_layer [expr {[info exists ::env(TOP_ROUTING_LAYER)] ? $::env(TOP_ROUTING_LAYER) : "Metal5"}]
if {!$from_netlist} {
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
  set_global_routing_layer_adjustment Metal2-$top_routing_layer 0.3
}
