source $::env(FLOW_DIR)/abstract.tcl

# ABSTRACT
# The chip places the top as a block. Metal1 to TopMetal1 are blocked over
# the whole die, since the top routes signals up to TopMetal1. TopMetal2
# holds only the supply straps, which are the top's supply pins, so its
# obstruction is dropped and the chip may route on TopMetal2 between them.
set rectangles [abstract_rectangles [write_die_abstract TopMetal2]]

# ABSTRACT CHECK
# Signal pins end on the north, west or south edge, supply pins lie on
# TopMetal2 alone and span the die from west to east, and Metal1 to
# TopMetal1 are blocked over the whole die.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
check_obstructions $rectangles $blocked_layers
set signal_pins {}
set supply_layers {}
foreach rectangle $rectangles {
  lassign $rectangle kind pin use layer x0 y0 x1 y1
  if {$kind ne "pin"} continue
  if {$use in {POWER GROUND}} {
    lappend supply_layers $layer
    if {$x0 == 0 && $x1 == $::abstract_width} {
      lappend straps($pin) $y0
    }
  } else {
    lappend signal_pins $pin
    if {$y1 != $::abstract_height && $x0 != 0 && $y0 != 0} {
      error "pin $pin is not on the north, west or south edge"
    }
  }
}
set signal_pins [lsort -unique $signal_pins]
set supply_layers [lsort -unique $supply_layers]
if {![llength $signal_pins]} {
  error "the abstract has no signal pins"
}
if {$supply_layers ne "TopMetal2"} {
  error "the supply pins lie on $supply_layers"
}
foreach net {VDD VSS} {
  if {![info exists straps($net)]} {
    error "no $net strap spans the die"
  }
}
puts "abstract: [llength $signal_pins] signal pins on the north, west and south edges,\
  [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on $supply_layers,\
  obstructions on $blocked_layers"
