read_db $::env(STAGE_IN)

# ABSTRACT
# The chip places the top as a block. Metal1 to TopMetal1 are blocked over
# the whole die, since the top routes signals up to TopMetal1. TopMetal2
# holds only the supply straps, which are the top's supply pins, so its
# obstruction is dropped and the chip may route on TopMetal2 between them.
set temporary $::env(STAGE_OUT).full
write_abstract_lef -bloat_occupied_layers $temporary

set handle [open $temporary]
set text [read $handle]
close $handle
file delete $temporary
set obstruction {\n    LAYER TopMetal2 ;\n(     RECT [^\n]*\n)+}
if {![regsub $obstruction $text "\n" text]} {
  error "no TopMetal2 obstruction found in the abstract of $::env(LEVEL)"
}
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height
regsub -all {\n     RECT  [^\n]*} $text "\n     RECT  0 0 $width $height ;" text
set handle [open $::env(STAGE_OUT) w]
puts -nonewline $handle $text
close $handle

# ABSTRACT CHECK
# Signal pins end on the north, west or south edge, supply pins lie on
# TopMetal2 alone and span the die from west to east, and Metal1 to
# TopMetal1 are blocked over the whole die.
set pin ""
set section ""
set signal_pins {}
set supply_layers {}
set blocked_layers {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set section pin }
    OBS { set section obstruction }
    USE { set use($pin) [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$section eq "obstruction"} {
        lappend blocked_layers $layer
        if {[list $x0 $y0 $x1 $y1] != [list 0 0 $width $height]} {
          error "the obstruction on $layer does not cover the die"
        }
      } elseif {$use($pin) in {POWER GROUND}} {
        lappend supply_layers $layer
        if {$x0 == 0 && $x1 == $width} {
          lappend straps($pin) $y0
        }
      } else {
        lappend signal_pins $pin
        if {$y1 != $height && $x0 != 0 && $y0 != 0} {
          error "pin $pin is not on the north, west or south edge"
        }
      }
    }
  }
}
set signal_pins [lsort -unique $signal_pins]
set supply_layers [lsort -unique $supply_layers]
set blocked_layers [lsort -unique $blocked_layers]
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
if {$blocked_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
  error "the abstract blocks $blocked_layers, not Metal1 to TopMetal1"
}
puts "abstract: [llength $signal_pins] signal pins on the north, west and south edges,\
  [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on $supply_layers,\
  obstructions on $blocked_layers"
