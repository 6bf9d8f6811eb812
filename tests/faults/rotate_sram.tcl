# Turns the partition's check-bit SRAM to R90 in the placed database, the
# orientation that leaves its Metal4 supply pins parallel to the Metal5 straps.
read_db build/nce_part/6_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x16_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
write_db build/nce_part/6_place.odb
