# Procedures of the core reset tree (flow/nce_top/reset_tree.tcl): the walk
# of the buffers below the reset net and the timing report at its sinks.
proc out_iterm {inst} {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { return $it }
  }
  return NULL
}
proc pin_name {it} { return "[[$it getInst] getName]/[[$it getMTerm] getName]" }

# Walk the buffers below a root net, stopping at the first cell that is not
# a buffer. Fills ::buffers (name master level) and ::sinks (odb iterms).
proc survey {root label} {
  set ::buffers {}
  set ::sinks {}
  set depth_max 0
  set worst_slew 0
  set worst_slew_pin ""
  set fanout_max 0
  set fanout_net ""
  set per_level {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set n 0
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      incr n
      set s [get_property [sta::find_pin [pin_name $it]] slew_max]
      if {$s > $worst_slew} { set worst_slew $s; set worst_slew_pin [pin_name $it] }
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $m]} {
        lappend ::buffers [list [$inst getName] $m [expr {$depth + 1}]]
        if {$depth + 1 > $depth_max} { set depth_max [expr {$depth + 1}] }
        lappend queue [list [[out_iterm $inst] getNet] [expr {$depth + 1}]]
      } else {
        lappend ::sinks [list $it $depth]
      }
    }
    if {$n > $fanout_max} { set fanout_max $n; set fanout_net [$net getName] }
  }
  set by_master {}
  foreach b $::buffers { dict incr by_master [lindex $b 1] }
  set by_kind {}
  set depth_hist {}
  foreach s $::sinks {
    set it [lindex $s 0]
    dict incr by_kind "[[[$it getInst] getMaster] getName]/[[$it getMTerm] getName]"
    dict incr depth_hist [lindex $s 1]
  }
  set area 0.0
  foreach b $::buffers {
    set master [[ord::get_db] findMaster [lindex $b 1]]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts "$label root [$root getName]: sinks [llength $::sinks], buffers [llength $::buffers] ([lsort -stride 2 -index 0 $by_master]), buffer area [format %.0f $area] um2, max buffer depth $depth_max, max fanout $fanout_max ($fanout_net)"
  puts "$label sinks per number of buffers above: [lsort -integer -stride 2 -index 0 $depth_hist]"
  puts "$label worst slew [format %.3f $worst_slew] ns at $worst_slew_pin"
  set kinds {}
  dict for {k v} $by_kind { lappend kinds "$k=$v" }
  puts "$label sink kinds: [lsort $kinds]"
}

# Slack at the reset sinks, recovery and removal, and the design's totals
proc report_reset_timing {label} {
  set pins {}
  foreach s $::sinks { lappend pins [sta::find_pin [pin_name [lindex $s 0]]] }
  report_checks -path_delay max -to $pins -format end -group_path_count 3 -digits 3
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 3 -group_path_count 1
  report_checks -path_delay min -to $pins -format end -group_path_count 3 -digits 3
  set worst 1e9
  set negative 0
  set worst_min 1e9
  foreach p $pins {
    set s [get_property $p slack_max]
    if {$s < $worst} { set worst $s }
    if {$s < 0} { incr negative }
    set s [get_property $p slack_min]
    if {$s < $worst_min} { set worst_min $s }
  }
  puts "$label reset sinks: worst max slack [format %.3f $worst] ns, negative $negative of [llength $pins], worst min slack [format %.3f $worst_min] ns"
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  puts "instances: [llength [[ord::get_db_block] getInsts]]"
}
