source $::env(FLOW_DIR)/abstract.tcl

# ABSTRACT
# Every layer that the block uses is blocked, which covers routing still to
# come. TopMetal1 is dropped from the obstructions: it holds only the supply
# pins, and the top routes and joins its grid between them. The tool's
# obstructions stop at the core's west edge, so they are widened to the die:
# the block's own router may use the margin.
set rectangles [abstract_rectangles [write_die_abstract TopMetal1]]

# ABSTRACT CHECK
# Signal pins end on the east edge, supply pins lie on TopMetal1 alone, and
# Metal1 to Metal5 are blocked over the whole die.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check_obstructions $rectangles $blocked_layers
set signal_pins {}
set supply_layers {}
foreach rectangle $rectangles {
  lassign $rectangle kind pin use layer x0 y0 x1 y1
  if {$kind ne "pin"} continue
  if {$use in {POWER GROUND}} {
    lappend supply_layers $layer
  } else {
    lappend signal_pins $pin
    if {$x1 != $::abstract_width} {
      error "pin $pin is not on the east edge"
    }
  }
}
set signal_pins [lsort -unique $signal_pins]
set supply_layers [lsort -unique $supply_layers]
if {![llength $signal_pins]} {
  error "the abstract has no signal pins"
}
if {$supply_layers ne "TopMetal1"} {
  error "the supply pins lie on $supply_layers"
}
puts "abstract: [llength $signal_pins] signal pins on the east edge, supply pins on $supply_layers, obstructions on $blocked_layers"
