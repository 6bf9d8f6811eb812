read_db $::env(STAGE_IN)

# ABSTRACT
# Every layer that the block uses is blocked, which covers routing still to
# come. TopMetal1 is dropped from the obstructions: it holds only the supply
# pins, and the top routes and joins its grid between them. The tool's
# obstructions stop at the core's west edge, so they are widened to the die:
# the block's own router may use the margin.
set temporary $::env(STAGE_OUT).full
write_abstract_lef -bloat_occupied_layers $temporary

set handle [open $temporary]
set text [read $handle]
close $handle
file delete $temporary
set obstruction {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+}
if {![regsub $obstruction $text "\n" text]} {
  error "no TopMetal1 obstruction found in the abstract of $::env(LEVEL)"
}
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height
regsub -all {\n     RECT  [^\n]*} $text "\n     RECT  0 0 $width $height ;" text
set handle [open $::env(STAGE_OUT) w]
puts -nonewline $handle $text
close $handle

# ABSTRACT CHECK
# Signal pins end on the east edge, supply pins lie on TopMetal1 alone, and
# Metal1 to Metal5 are blocked over the whole die.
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
      if {$section eq "obstruction"} {
        lappend blocked_layers $layer
        if {[lrange $words 1 4] != [list 0 0 $width $height]} {
          error "the obstruction on $layer does not cover the die"
        }
      } elseif {$use($pin) in {POWER GROUND}} {
        lappend supply_layers $layer
      } else {
        lappend signal_pins $pin
        if {[lindex $words 3] != $width} {
          error "pin $pin is not on the east edge"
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
if {$supply_layers ne "TopMetal1"} {
  error "the supply pins lie on $supply_layers"
}
if {$blocked_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  error "the abstract blocks $blocked_layers, not Metal1 to Metal5"
}
puts "abstract: [llength $signal_pins] signal pins on the east edge, supply pins on $supply_layers, obstructions on $blocked_layers"
