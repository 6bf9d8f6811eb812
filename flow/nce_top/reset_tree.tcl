# CORE RESET BUFFER TREE (not yet a stage of the flow)
# Replaces the buffers that timing-driven global placement strings on the
# core reset net (mostly sg13g2_buf_1, up to seven deep, slews over 2 ns)
# with a planned tree: the sinks are split by recursive bisection into
# groups within the Liberty fanout limit of 8, and each level is driven by
# one buffer at its group's centre, up to a buf_16 at the reset's driver.
# Meant to run between 5_4_timed and 6_place. Run rst-tree-1 tried it by
# hand on a copy of clean-10's top (runs/reset_tree.rst); no build of the
# Makefile runs it yet.
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/nce_top/reset_procs.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# EXISTING RESET BUFFERS
set root [$block findNet core_rst_n]
if {$root eq "NULL"} { error "no net core_rst_n" }
set driver [$root getFirstOutput]
set driver_inst [$driver getInst]
puts "reset driver [$driver_inst getName] [[$driver_inst getMaster] getName]"
survey $root before
set sink_count [llength $::sinks]
set names {}
foreach b $::buffers { lappend names [lindex $b 0] }
# remove_buffers with an empty or unmatched list removes every buffer in
# the design, the clock buffers included, so the list is matched first and
# handed over as instances.
if {[llength $names] == 0} { error "no reset buffers found" }
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
  error "[llength $cells] of [llength $names] reset buffers matched"
}
foreach cell $cells {
  if {[lsearch -exact $names [get_full_name $cell]] < 0} { error "[get_full_name $cell] is not a reset buffer" }
}
set buffers_before 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { incr buffers_before }
}
rsz::remove_buffers_cmd $cells
set buffers_after 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { incr buffers_after }
}
puts "buffers in the design: $buffers_before before, $buffers_after after removing [llength $cells]"
if {$buffers_before - $buffers_after != [llength $cells]} {
  error "remove_buffers removed [expr {$buffers_before - $buffers_after}] buffers, not [llength $cells]"
}
set root [[$driver_inst findITerm [[$driver getMTerm] getName]] getNet]
set loads {}
foreach it [$root getITerms] {
  if {[$it isInputSignal]} { lappend loads $it }
}
puts "reset net [$root getName] now drives [llength $loads] pins"
if {[llength $loads] != $sink_count} { error "expected $sink_count sinks" }

# CLUSTERING
# Recursive bisection along the longer side of each group's box, with the
# group counts split so that no group exceeds the fanout limit.
set fanout_limit [expr {[info exists ::env(RESET_FANOUT)] ? $::env(RESET_FANOUT) : 8}]
proc bisect {points} {
  set n [llength $points]
  set groups [expr {($n + $::fanout_limit - 1) / $::fanout_limit}]
  if {$groups <= 1} { return [list $points] }
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first_groups [expr {$groups / 2}]
  set first [expr {int(round(double($n) * $first_groups / $groups))}]
  set first [expr {min($first, $first_groups * $::fanout_limit)}]
  set first [expr {max($first, $n - ($groups - $first_groups) * $::fanout_limit)}]
  return [concat [bisect [lrange $sorted 0 $first-1]] [bisect [lrange $sorted $first end]]]
}

# TREE
# Built from the sinks upwards: each level buffers the loads that the
# reset net still drives directly. The last buffer stands at the driver,
# an o21ai_1 that can't drive a long wire.
set level_cells [expr {[info exists ::env(RESET_TREE_CELLS)] ? $::env(RESET_TREE_CELLS) : "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16"}]
lassign [$driver_inst getLocation] driver_x driver_y
set level 0
set tree_insts {}
while {1} {
  incr level
  set points {}
  foreach it $loads {
    lassign [$it getAvgXY] found x y
    if {!$found} { lassign [[$it getInst] getLocation] x y }
    lappend points [list $it $x $y]
  }
  set groups [bisect $points]
  set cell [lindex $level_cells [expr {min($level, [llength $level_cells]) - 1}]]
  set next {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach p $group {
      incr sum_x [lindex $p 1]
      incr sum_y [lindex $p 2]
      lappend pins [sta::find_pin [pin_name [lindex $p 0]]]
    }
    if {[llength $groups] == 1} {
      set x $driver_x
      set y $driver_y
    } else {
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
    }
    set name "reset_tree_${level}_$index"
    insert_buffer -buffer_cell $cell -net [sta::find_net [$root getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    incr index
  }
  set loads {}
  foreach it [$root getITerms] {
    if {[$it isInputSignal]} { lappend loads $it }
  }
  puts "level $level: [llength $groups] $cell, reset net drives [llength $loads] pins"
  if {[llength $groups] == 1} break
}

estimate_parasitics -placement
survey $root after
foreach b $::buffers {
  set inst [$block findInst [lindex $b 0]]
  lappend tree_insts [lindex $b 0] [[$inst getMaster] getName] [lindex $b 2] [lmap v [$inst getLocation] {ord::dbu_to_microns $v}]
}
set handle [open $::env(BUILD_DIR)/reset_tree.txt w]
foreach {name master depth location} $tree_insts { puts $handle "$name $master $depth $location" }
close $handle
report_reset_timing after

write_db $::env(STAGE_OUT)
