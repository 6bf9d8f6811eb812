# Widens the western channel by 10 um: the lower of the two western
# partitions moves south. Sourced by flow/report_targets.py through
# TARGETS_EDIT.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nce_part"} {
    lassign [$inst getLocation] x y
    lappend partitions [list $x $y $inst]
  }
}
lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $partitions]] 0] x y inst
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - [ord::microns_to_dbu 10.0]}]
$inst setPlacementStatus $status
puts "targets fault: [$inst getName] moved 10 um south"
