source $::env(FLOW_DIR)/open.tcl
source [file dirname [info script]]/outline.tcl

# L1 BAND
# The stream controller copies with their voters, the L1 interface (kept as
# a unit by synthesis, so that its flattened logic keeps its name) and the
# fault and interrupt registers belong above bank A. Left free, global
# placement split the copies between the L1 band and the centre band, and
# global routing overflowed over bank A on their internal nets (top-grt-4).
# A region of their own in the first placement failed: the placer counts
# every blockage, the SRAM halos' too, against each region's free area, and
# the band's came out negative. So the band's cells are placed again on
# their own, with the rest held, and then the rest again around them.
set column [$block findGroup column]
if {$column eq "NULL"} {
  error "the column region is missing"
}
set column_box [lindex [[$column getRegion] getBoundaries] 0]
set column_box [list [$column_box xMin] [$column_box yMin] [$column_box xMax] [$column_box yMax]]
set band_cells {}
set other_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
  if {[regexp {^(u_stream[0-2]/|u_stream_voter[0-2]/|u_l1/|fault_|irq_)} [$inst getName]]} {
    lappend band_cells $inst
  } else {
    lappend other_cells $inst
  }
}
puts "cells for the L1 band: [llength $band_cells], others held: [llength $other_cells] (fixed capture registers apart)"

# BAND CELLS ALONE
# The halo blockages and the column region go for this pass, and every
# other cell is held where it is. A region without a movable cell stops
# the placer.
set column_region [$column getRegion]
odb::dbGroup_destroy $column
odb::dbRegion_destroy $column_region
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
foreach inst $other_cells {
  $inst setPlacementStatus FIRM
}

lassign [dict get $regions north_band] x0 band_bottom x1 y1
set band_region [odb::dbRegion_create $block l1_band]
odb::dbBox_create $band_region $column_left $band_bottom $column_right $core_top
$band_region setRegionType INCLUSIVE
set band_group [odb::dbGroup_create $band_region l1_band]
foreach inst $band_cells {
  $band_group addInst $inst
}

# The band's cells fill 40% of it. A lower target than the column's spreads
# them over the whole band and leaves room beside each for the repairs.
global_placement -density 0.55

# THE REST AROUND THEM
# Every other cell joins the column region, the buffers of the first
# placement's timing repair too, which belonged to no region. The region
# now ends below the band: in the whole column the placer drew the address
# generator copies after the stream controllers, and split them across
# bank A in turn. This pass is not timing-driven: its virtual repair
# stopped on the APB reset's bypass multiplexer (RSZ-2008), and the
# repair stages that follow size the placement.
foreach halo $halos {
  odb::dbBlockage_create $block {*}$halo
}
set column_region [odb::dbRegion_create $block column]
lassign $column_box x0 y0 x1 y1
odb::dbBox_create $column_region $x0 $y0 $x1 $band_bottom
$column_region setRegionType INCLUSIVE
set column [odb::dbGroup_create $column_region column]
foreach inst $other_cells {
  $column addInst $inst
}
odb::dbGroup_destroy $band_group
odb::dbRegion_destroy $band_region
foreach inst $band_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $other_cells {
  $inst setPlacementStatus PLACED
}
global_placement -routability_driven -density $::env(PLACE_DENSITY)
foreach inst $band_cells {
  $inst setPlacementStatus PLACED
}

# BAND CHECK
set outside 0
foreach inst $band_cells {
  lassign [$inst getLocation] x y
  if {$y < $band_bottom || $x < $column_left || $x >= $column_right} {
    incr outside
  }
}
if {$outside} {
  error "$outside cells of the L1 band lie outside it"
}

estimate_parasitics -placement
report_wns
report_tns
write_db $::env(STAGE_OUT)
