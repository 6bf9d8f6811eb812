# ROUTING OBSTRUCTIONS OVER THE SRAMS
# The SRAM abstracts leave gaps in their Metal2 to Metal4 obstructions, and
# the ECO's router drew Metal4 signal wires over bank A that it then listed
# as shorts to the SRAM's Metal4 supply pins (top-eco-2). Metal1 to Metal4
# are therefore obstructed over each SRAM's body, clear of the 2 um strip at
# its pin edge, so that signals cross the SRAMs on TopMetal1. The power grid
# is built before this stage, so its vias onto the SRAMs' supply pins are in
# place.
set sram_block [ord::get_db_block]
set pin_clearance [ord::microns_to_dbu 2.0]
set sram_obstructions 0
foreach inst [$sram_block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { incr y0 $pin_clearance }
    MX { incr y1 -$pin_clearance }
    default { error "[$inst getName] stands [$inst getOrient], which puts its pins on no known edge" }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $sram_block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    incr sram_obstructions
  }
}
puts "sram obstructions: $sram_obstructions"
