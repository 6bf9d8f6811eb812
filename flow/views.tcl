# The SDC leaves out its driving cells and output loads in this session,
# since write_timing_model would add the clock port's driver to every arc
# and the outputs' load to every clock-to-output arc.
set ::nce_abstract_view 1
source $::env(FLOW_DIR)/open.tcl

# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
if {[llength $corners] != 1} {
  error "a timing view needs one corner a session, not $corners"
}
set view_corner [lindex $corners 0]

# PARASITICS
# A routed block is extracted and its clock propagates through the tree.
# Before routing the arcs rest on placement estimates and an ideal clock,
# and the top must read them as estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_root [file rootname $::env(STAGE_OUT)]
  read_extracted_parasitics $spef_root
  file delete $spef_root.spef ${spef_root}_$view_corner.spef
} else {
  estimate_parasitics -placement
}
puts "view $view_corner: [expr {$routed ? {extracted wires} : {placement estimates}}]"

# TIMING MODEL
# The test controls stay released as in the flow, so the model keeps the
# scan arcs that the top times in shift mode.
write_timing_model -library_name $::env(LEVEL)_$view_corner -cell_name $::env(LEVEL) $::env(STAGE_OUT)
