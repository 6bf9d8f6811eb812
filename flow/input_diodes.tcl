# INPUT DIODES
# The kit's antenna rules, read strictly on the GDS, count for each gate
# and each metal layer the metal that joins the gate through that layer
# and those below it, and count a driver's or a diode's diffusion only
# where such metal joins it too. check_antennas sees the pins of an SRAM
# or a partition but not the gates and wires inside them, and at a level's
# own ports it sees nothing of the wires that the level around it will
# route. An SRAM's LEF gives its inputs a cumulative ratio of up to 70 of
# the 200 already inside the macro. So each such input has an
# sg13g2_antennanp of its own beside it:
# - each input port of the level: place_port_diodes fixes it in the free
#   site nearest the pin once the port buffers stand, before the cells are
#   legalized, since the rows beside the pins fill up later (in the
#   partition to 97% within 100 um of its pins after the clock tree, and
#   legalization put diodes up to 193 um from their pins, part-diode-1);
# - each input pin of an SRAM or partition instance: protect_inputs places
#   it at the pin and legalization moves it to the nearest free site, which
#   beside an SRAM lies beyond the 40 um halo where the rows end.
# A diode names the input that it serves in its property "protects" and
# serves it while both are on one net. protect_inputs adds each diode that
# is missing and puts back on its input's net a diode that a buffer or a
# split took off it, so that each stage that changes nets can call it
# again; the caller legalizes and routes the new ones.

proc input_diode_targets {block master} {
  # Each target is a key, a kind, a net and a place.
  set targets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "input diodes: port [$bterm getName] has no placed pin"
    }
    lappend targets [list "port [$bterm getName]" port $net $x $y]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "input diodes: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
      }
      lappend targets [list "macro [$inst getName]/[[$iterm getMTerm] getName]" macro $net $x $y]
    }
  }
  return $targets
}

# The diodes in place, by the input that each serves, with its net.
proc input_diodes_in_place {block master} {
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set property [odb::dbStringProperty_find $inst protects]
    if {$property eq "NULL"} continue
    dict set diodes [$property getValue] [list $inst [[$inst findITerm A] getNet]]
  }
  return $diodes
}

proc protect_inputs {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "input diodes: no sg13g2_antennanp in the library"
  }
  set diodes [input_diodes_in_place $block $master]
  set count [llength [$block getInsts]]
  set added [dict create port 0 macro 0 reconnected 0]
  foreach target [input_diode_targets $block $master] {
    lassign $target key kind net x y
    if {[dict exists $diodes $key]} {
      lassign [dict get $diodes $key] inst diode_net
      if {$diode_net eq $net} continue
      # A clock port's diode joins its net now, and one that a buffer or a
      # split has taken off its input's net goes back; a diode that stands
      # fixed keeps its place.
      if {$diode_net ne "NULL"} {
        [$inst findITerm A] disconnect
      }
      [$inst findITerm A] connect $net
      dict incr added reconnected
      if {[$inst getPlacementStatus] eq "FIRM"} continue
    } else {
      while {[$block findInst "input_diode_$count"] ne "NULL"} {
        incr count
      }
      set inst [odb::dbInst_create $block $master "input_diode_$count"]
      odb::dbStringProperty_create $inst protects $key
      [$inst findITerm A] connect $net
    }
    # The cell is centred on the input; legalization moves it to a site.
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict incr added $kind
  }
  set total [expr {[dict get $added port] + [dict get $added macro]}]
  puts "input diodes: $total placed or moved, [dict get $added port] at ports, [dict get $added macro] at macro pins, [dict get $added reconnected] of them put back on their input's net"
  if {$total} {
    global_connect
  }
  return $total
}

# The distance of each diode from its input after legalization, worst first,
# and each input whose diode a later stage took off its net.
proc report_input_diodes {block report} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set targets [dict create]
  foreach target [input_diode_targets $block $master] {
    dict set targets [lindex $target 0] [lrange $target 1 end]
  }
  set rows {}
  set spare 0
  set apart {}
  dict for {key entry} [input_diodes_in_place $block $master] {
    lassign $entry inst net
    # A diode whose input is gone stays on its net.
    if {![dict exists $targets $key]} {
      incr spare
      continue
    }
    lassign [dict get $targets $key] kind target_net x y
    if {$target_net ne $net} {
      lappend apart "[$inst getName] ($key)"
      continue
    }
    set box [$inst getBBox]
    set distance [ord::dbu_to_microns [expr {round(hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y))}]]
    lappend rows [list $distance $kind [$inst getName] $key]
  }
  puts "input diodes: [dict size $targets] inputs, [llength $rows] with their diode on their net, [llength $apart] with it on another net, $spare diodes left by inputs that are gone"
  if {[llength $apart]} {
    puts "input diodes: on another net: [lrange $apart 0 9]"
  }
  set handle [open $report w]
  foreach kind {port macro} {
    set worst 0.0
    set number 0
    foreach row $rows {
      if {[lindex $row 1] eq $kind} {
        incr number
        set worst [expr {max($worst, [lindex $row 0])}]
      }
    }
    puts "input diodes: $number at ${kind}s, farthest [format %.1f $worst] um from its input"
  }
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row distance kind name key
    puts $handle [format "%8.2f um  %-6s %-20s %s" $distance $kind $name $key]
  }
  close $handle
}

# PORT DIODES
# Each input port's diode is fixed in the free three-site slot of a row
# nearest its pin, searched within the reach of the pin (20 um unless the
# caller gives another), clear of
# the hard blockages, the macros and the fixed cells. The other cells are
# not yet legalized, and legalization moves them off the diodes.
proc place_port_diodes {block {reach 20.0}} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set search [ord::microns_to_dbu $reach]
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # A clock port's diode joins its net only once the tree stands
  # (protect_inputs): on the net of clk_i, the tree builder's latency
  # balancing stopped with signal 11 at the diode, a cell without an output
  # (part-diode-3).
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "port diodes: no clock source port is known"
  }
  set used [dict create]
  set placed 0
  set worst 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      error "port diodes: port [$bterm getName] has no placed pin"
    }
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {abs(([$box yMin] + [$box yMax]) / 2 - $py) > $search} continue
      set site [$row getSpacing]
      set sites [expr {$width / $site}]
      set origin [$box xMin]
      # Slot nearest the pin first, then outwards.
      set centre [expr {int(($px - $origin - $width / 2) / $site)}]
      set last [expr {[$row getSiteCount] - $sites}]
      set centre [expr {max(0, min($last, $centre))}]
      for {set step 0} {$step <= $last} {incr step} {
        set candidates [expr {$step ? [list [expr {$centre - $step}] [expr {$centre + $step}]] : [list $centre]}]
        set found_slot ""
        foreach first $candidates {
          if {$first < 0 || $first > $last} continue
          set x0 [expr {$origin + $first * $site}]
          set x1 [expr {$x0 + $width}]
          if {abs(($x0 + $x1) / 2 - $px) > $search} continue
          set free 1
          for {set index $first} {$index < $first + $sites} {incr index} {
            if {[dict exists $used $row $index]} { set free 0 }
          }
          foreach other $blocked {
            lassign $other a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && [$box yMin] < $b1 && $b0 < [$box yMax]} { set free 0 }
          }
          if {$free} { set found_slot $first; break }
        }
        if {$found_slot ne ""} break
        if {$step * $site > $search} break
      }
      if {$found_slot eq ""} continue
      set x [expr {$origin + $found_slot * $site}]
      set distance [expr {hypot($x + $width / 2 - $px, ([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $found_slot $x [$box yMin] [$row getOrient] $sites]
      }
    }
    if {$best eq ""} {
      error "port diodes: no free slot within $reach um of port [$bterm getName]"
    }
    lassign $best distance row first x y orient sites
    for {set index $first} {$index < $first + $sites} {incr index} {
      dict set used $row $index 1
    }
    set inst [odb::dbInst_create $block $master "port_diode_[llength [$block getInsts]]"]
    odb::dbStringProperty_create $inst protects "port [$bterm getName]"
    if {[$bterm getName] ni $clock_ports} {
      [$inst findITerm A] connect $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
    set worst [expr {max($worst, $distance)}]
  }
  puts "port diodes: $placed fixed, farthest [format %.1f [ord::dbu_to_microns [expr {round($worst)}]]] um from its pin, joined later at the clock ports $clock_ports"
  global_connect
}
