# BLOCK ABSTRACT
# Shared by both levels' abstract stages. write_abstract_lef blocks every
# layer that the block uses, over the core only. The layer that holds just
# the supply pins loses its obstruction, so that the level above may route
# and join its grid between them, and every other obstruction is widened to
# the die. Returns the LEF's text and sets ::abstract_width and
# ::abstract_height.
proc write_die_abstract {supply_layer} {
  read_db $::env(STAGE_IN)
  set temporary $::env(STAGE_OUT).full
  write_abstract_lef -bloat_occupied_layers $temporary

  set handle [open $temporary]
  set text [read $handle]
  close $handle
  file delete $temporary
  set obstruction "\n    LAYER $supply_layer ;\n(     RECT \[^\n\]*\n)+"
  if {![regsub $obstruction $text "\n" text]} {
    error "no $supply_layer obstruction found in the abstract of $::env(LEVEL)"
  }
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> ::abstract_width ::abstract_height]} {
    error "the abstract of $::env(LEVEL) gives no SIZE"
  }
  regsub -all {\n     RECT  [^\n]*} $text "\n     RECT  0 0 $::abstract_width $::abstract_height ;" text
  set handle [open $::env(STAGE_OUT) w]
  puts -nonewline $handle $text
  close $handle
  return $text
}

# The abstract's rectangles, each as {kind pin use layer x0 y0 x1 y1}, where
# kind is obstruction or pin, and pin and use are empty for an obstruction.
proc abstract_rectangles {text} {
  set pin ""
  set kind ""
  set layer ""
  set rectangles {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set kind pin }
      OBS { set pin ""; set kind obstruction }
      USE { set use($pin) [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set pin_use [expr {$kind eq "pin" ? $use($pin) : ""}]
        lappend rectangles [list $kind $pin $pin_use $layer {*}[lrange $words 1 4]]
      }
    }
  }
  return $rectangles
}

# Every obstruction covers the die, and the blocked layers are exactly
# those given. Returns the supply pins' layers.
proc check_obstructions {rectangles blocked} {
  set blocked_layers {}
  foreach rectangle $rectangles {
    lassign $rectangle kind pin use layer x0 y0 x1 y1
    if {$kind ne "obstruction"} continue
    lappend blocked_layers $layer
    if {[list $x0 $y0 $x1 $y1] != [list 0 0 $::abstract_width $::abstract_height]} {
      error "the obstruction on $layer does not cover the die"
    }
  }
  set blocked_layers [lsort -unique $blocked_layers]
  if {$blocked_layers ne $blocked} {
    error "the abstract blocks $blocked_layers, not [lindex $blocked 0] to [lindex $blocked end]"
  }
}
