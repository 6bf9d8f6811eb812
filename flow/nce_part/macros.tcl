source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# WEIGHT BUFFER MACROS
set data_macros {}
set check_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend data_macros [$inst getName] }
    RM_IHPSG13_1P_1024x16_c2_bm_bist { lappend check_macros [$inst getName] }
  }
}
if {[llength $data_macros] != 2 || [llength $check_macros] != 1} {
  error "weight buffer needs two 512x64 and one 1024x16 macros, found [llength $data_macros] and [llength $check_macros]"
}
lassign [lsort $data_macros] upper_data lower_data

# STRIP ALONG THE NORTH EDGE
# The two 512x64 face each other across a channel that holds their capture
# registers: the upper one stands R0 with its pins down, the lower one MX
# with its pins up. The channel is two 40 um halos and 40 um of rows.
# Nothing crosses the strip north to south below TopMetal1, so the pair
# keeps a routing corridor of one halo at the west edge. Without it the
# channel opens only to the east, and global routing ran over the lower macro.
set halo 40.0
set channel 120.0
set check_master [[$block findInst [lindex $check_macros 0]] getMaster]
set data_height [ord::dbu_to_microns [[[$block findInst $upper_data] getMaster] getHeight]]
set check_width [ord::dbu_to_microns [$check_master getWidth]]
set check_height [ord::dbu_to_microns [$check_master getHeight]]

set data_x [expr {$core_left + $halo}]
set upper_y [expr {$core_top - $data_height}]
set lower_y [expr {$upper_y - $channel - $data_height}]
place_macro -macro_name $upper_data -location [list $data_x $upper_y] -orientation R0
place_macro -macro_name $lower_data -location [list $data_x $lower_y] -orientation MX

# The 1024x16 holds the check bits. It stands R0 in the north-east corner,
# so its pins face the rows beside the lower 512x64. The 68 um between it
# and the pair is a second corridor.
set check_x [expr {$core_right - $check_width - 0.48}]
set check_y [expr {$core_top - $check_height}]
place_macro -macro_name [lindex $check_macros 0] -location [list $check_x $check_y] -orientation R0

# ROWS
# Every pin is on a macro's south face, so the full halo is kept only above
# and below. The corridors beside the macros keep their rows up to 4.8 um
# from each macro, because the wires that pass them need repeaters: without
# rows, global-route repair put its buffers there and legalisation moved them
# up to 140 um away. No row segment under 14 um is left beside a macro.
cut_rows -halo_width_x 4.8 -halo_width_y $halo -row_min_width 14

# MACRO CHECK
# Each macro lies inside the core on the manufacturing grid, stands R0 or
# MX, and keeps clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach name [concat $data_macros $check_macros] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  puts [format "macro %-34s %-34s %4s (%.2f %.2f) (%.2f %.2f)" $name [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  if {[$inst getOrient] ni {R0 MX}} {
    error "$name stands [$inst getOrient]: its Metal4 supply pins would run along the Metal5 straps"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "$name leaves the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    error "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
report_design_area
write_db $::env(STAGE_OUT)
