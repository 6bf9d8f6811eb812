source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]

# ROUGH PLACEMENT
# Cells are spread once without pins so that the pin placer sees where each
# net goes. Global placement starts afresh later.
global_placement -skip_io -density 0.60

# EAST EDGE PINS
# Every signal port sits on the east edge within 250 um of the south-east
# corner, on the horizontal layers Metal3 and Metal5.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set_io_pin_constraint -pin_names $ports -region right:$south-[expr {$south + 250.0}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# The rough placement has served its purpose
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

puts "pins placed: [llength $ports]"
write_db $::env(STAGE_OUT)
