set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set netlists $::env(VIEW_NETLISTS)
set spefs $::env(VIEW_SPEFS)
set sdc $::env(VIEW_SDC)
set output $::env(VIEW_REFERENCE)

# INPUT FILES
foreach path [concat $netlists $spefs [list $sdc]] {
  if {![file readable $path]} {
    puts "timing view reference: FAIL missing $path"
    exit 1
  }
}

# LIBRARIES
# The SRAMs are characterised for their fast corner at -55 C, the cells at
# -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_$macro_corner.lib
}

# DESIGN
# The top is linked with the partition's own netlist, and every partition
# copy takes the partition's SPEF, so the top's view is held to flat timing
# and not to the partition's view.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

lassign $spefs part_spef top_spef
if {$level eq "nce_top"} {
  set copies 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "nce_part"} {
      read_spef -path [get_full_name $cell] $part_spef
      incr copies
    }
  }
  if {$copies != 4} {
    puts "timing view reference: FAIL nce_top links $copies partition copies, not 4"
    exit 1
  }
  read_spef $top_spef
} else {
  read_spef $part_spef
}

# CONSTRAINTS
# Mode func under the conditions in which the views are written: no driving
# cell on the inputs, scan_en_i and test_mode_i released as in the flow, and
# no derates, port delays or external loads, which write_timing_model sets
# aside. The SDC is read with an ideal clock, so that its port delays carry
# no reference pin and can be removed, and the clocks are then propagated.
set ::nce_abstract_view 1
set ::clock_tree_built 0
set sta_recovery_removal_checks_enabled 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en_i test_mode_i}]
unset_timing_derate
set_load 0 [all_outputs]

# A view names each clock by its port.
set clock_ports {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  if {[llength $source] != 1} {
    puts "timing view reference: FAIL clock [get_name $clock] has the sources {$source}, not one port"
    exit 1
  }
  dict set clock_port [get_name $clock] $source
  lappend clock_ports $source
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

set rows {}

# CLOCK TO OUTPUT
# The latest arrival of each output edge after each launching clock edge.
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach output_edge {rise fall} {
    set latest {}
    set paths [$vertex path_iterator $output_edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
      set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
      set key [list $clock $clock_edge]
      if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
        dict set latest $key $delay
      }
    }
    $paths finish
    dict for {key delay} $latest {
      lassign $key clock clock_edge
      lappend rows [list clock_to_output [get_full_name $port] [dict get $clock_port $clock] $clock_edge $output_edge $delay]
    }
  }
}

# SETUP AND HOLD AT INPUTS
# Each input is launched at zero delay from each clock in turn, and only
# registers on that clock count, as for write_timing_model's own arrival
# clock, which no clock crossing exception names. The constraint is the
# largest data delay less clock latency plus the register's setup, or
# latency less delay plus hold, over the worst endpoints by slack. A bound
# on a port (set_max_delay on rst_ni) puts all its paths into one group,
# so each clock's registers are asked for by name.
set path_count 1000
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $port
    foreach data_edge {rise fall} {
      foreach side {max min} {
        set largest {}
        foreach end [find_timing_paths -${data_edge}_from $port -to $clock -path_delay $side \
                       -group_path_count $path_count -endpoint_path_count 1] {
          set target [$end target_clk_edge]
          if {$target eq "NULL" || [get_name [$target clock]] ne $clock_name} continue
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          set clock_edge [$target transition]
          set clock_edge [expr {$clock_edge in {rise ^} ? "rise" : "fall"}]
          if {![dict exists $largest $clock_edge] || $value > [dict get $largest $clock_edge]} {
            dict set largest $clock_edge $value
          }
        }
        dict for {clock_edge value} $largest {
          lappend rows [list [dict get {max setup min hold} $side] $name [dict get $clock_port $clock_name] $clock_edge $data_edge $value]
        }
      }
    }
    unset_input_delay -clock $clock $port
  }
}

# CLOCK INSERTION
# The earliest and latest latency from each clock port to its sinks.
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 6
  set text [sta::redirect_string_end]
  set port [dict get $clock_port [get_name $clock]]
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> clock_edge sink_edge]} {
      set edges [list $clock_edge $sink_edge]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late] && [llength $edges]} {
      lappend rows [list clock_tree_min $port $port {*}$edges [expr {$early * 1e-9}]]
      lappend rows [list clock_tree_max $port $port {*}$edges [expr {$late * 1e-9}]]
      set edges {}
    }
  }
}

# TABLE
# Figures in ns.
set handle [open $output w]
puts $handle "kind,port,clock,clock_edge,data_edge,value_ns"
foreach row $rows {
  lassign $row kind port clock clock_edge data_edge value
  puts $handle [format "%s,%s,%s,%s,%s,%.5f" $kind $port $clock $clock_edge $data_edge [expr {$value * 1e9}]]
}
close $handle
puts "timing view reference $level $corner: [llength $rows] arcs in $output"
