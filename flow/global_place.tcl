source $::env(FLOW_DIR)/open.tcl

# The top's signals cross its SRAMs on TopMetal1, so there Metal1 to Metal4
# are obstructed over them. A partition has no layer above Metal5 to cross
# its SRAMs: with the obstructions, the partition's weight-buffer nets went
# round the SRAMs and setup after routing fell from -0.20 to -0.63 ns
# (part-route-1).
if {$top_routing_layer eq "TopMetal1"} {
  source $::env(FLOW_DIR)/sram_obstructions.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# TIE CELLS
# repair_tie_fanout gave every tied pin a tie cell of its own. The pins of
# each kind are now taken in bands of 30 um, west to east and back, and each
# run of up to eight pins within 60 um shares the tie cell nearest its
# centre. Eight is the Liberty fanout limit. The other tie cells are removed.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 30.0]
set reach [ord::microns_to_dbu 60.0]
set ties_before 0
set ties_after 0
foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set kept {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst findITerm $tie_pin] getNet]
    incr ties_before
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      dict set kept $inst 1
      incr ties_after
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm $inst]
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  set groups {}
  set group {}
  foreach load $loads {
    lassign [lindex $group 0] - - first_x first_y
    if {[llength $group] == 8 || ([llength $group] && abs([lindex $load 2] - $first_x) + abs([lindex $load 3] - $first_y) > $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set nearest {}
    foreach load $group {
      lassign [[lindex $load 5] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lindex $load 5]]
      }
    }
    set tie [lindex $nearest 1]
    set net [[$tie findITerm $tie_pin] getNet]
    foreach load $group {
      set iterm [lindex $load 4]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    dict set kept $tie 1
    incr ties_after
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [dict exists $kept $inst]} continue
    set net [[$inst findITerm $tie_pin] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "tie cells: $ties_before before sharing, $ties_after after"

estimate_parasitics -placement
report_wns
report_tns
report_design_area
write_db $::env(STAGE_OUT)
