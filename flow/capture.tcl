source $::env(FLOW_DIR)/open.tcl

# CAPTURE REGISTERS
# Each SRAM output is captured by a register with nothing in front of it,
# which the read path needs: the 512x64 gives its data 6.4 to 6.6 ns after
# the clock at the slow corner. Left to global placement, the top's bank A
# capture registers went to the centre band, 250 um from their pins, behind
# repeaters and with up to 109 fF on an output whose limit is 64
# (top-signoff-1). A placement region that held them between the 512x64
# made global placement diverge. So each register is placed and fixed here,
# in the first free rows beyond its SRAM's halo, under the output pin that it
# captures. Two rows take each SRAM's registers, since a register is wider
# than the pitch of the output pins. Only the top runs this stage: in the
# partition the fixed registers crowded the decoder's logic in the channel,
# setup after routing fell from -0.20 to -0.68 ns and the ECO's repair
# stopped with RSZ-0074 on a net there (part-route-1, clean-1). The
# partition's placer puts its capture registers in the channel on its own,
# up to 132 um from their pins (part-signoff-6).
set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.48]
set rows_per_macro 4

set ::blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x0 y0 x1 y1} {
  foreach box $::blockages {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Intervals taken in each row, by the row's bottom edge
set ::taken [dict create]

proc row_free {row_y x0 x1} {
  if {![dict exists $::taken $row_y]} {
    return 1
  }
  foreach interval [dict get $::taken $row_y] {
    lassign $interval a0 a1
    if {$x0 < $a1 && $a0 < $x1} {
      return 0
    }
  }
  return 1
}

set placed 0
set longest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  set facing_down [expr {[$inst getOrient] eq "R0"}]

  # Registers on this SRAM's outputs, by pin position
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[$load_inst getMaster] eq $master} continue
      if {![[$load_inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        error "[$net getName] drives [$load_inst getName]/[[$load getMTerm] getName], which is no capture register"
      }
      lappend captures [list $pin_x $pin_y $load_inst]
    }
  }
  set captures [lsort -integer -index 0 $captures]

  # Rows beyond the halo, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set row_top [$row_box yMax]
    if {$facing_down && $row_top <= [$box yMin]} {
      lappend candidates [list [expr {[$box yMin] - $row_top}] $row]
    } elseif {!$facing_down && $row_y >= [$box yMax]} {
      lappend candidates [list [expr {$row_y - [$box yMax]}] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  foreach capture $captures {
    lassign $capture pin_x pin_y capture_inst
    set width [[$capture_inst getMaster] getWidth]
    set done 0
    set tried 0
    foreach candidate $candidates {
      set row [lindex $candidate 1]
      set row_box [$row getBBox]
      set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
      set x_end [expr {$x + $width}]
      if {$x < [$row_box xMin] || $x_end > [$row_box xMax]} continue
      if {[blocked $x [$row_box yMin] $x_end [$row_box yMax]]} continue
      incr tried
      if {$tried > $rows_per_macro} break
      if {![row_free [$row_box yMin] $x $x_end]} continue
      $capture_inst setOrient [$row getOrient]
      $capture_inst setLocation $x [$row_box yMin]
      $capture_inst setPlacementStatus FIRM
      dict lappend ::taken [$row_box yMin] [list $x $x_end]
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      set longest [expr {max($longest, $distance)}]
      incr placed
      set done 1
      break
    }
    if {!$done} {
      error "no free row within $rows_per_macro rows of [$inst getName]'s pin for [$capture_inst getName]"
    }
  }
  puts [format "capture: %-40s %s, %d registers" [$inst getName] [$inst getOrient] [llength $captures]]
}
puts [format "capture registers: %d placed and fixed, farthest %.1f um from its pin" $placed [ord::dbu_to_microns $longest]]

write_db $::env(STAGE_OUT)
