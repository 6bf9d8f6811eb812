source $::env(FLOW_DIR)/open.tcl

# OUTLINE
# The partition outline is fixed here alone. The core margins are whole
# multiples of the site width and of the row height. The core holds 304 rows,
# which puts the placed cells and macros at 52% of it.
set die_width 1150.08
set die_height 1171.80
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# The kit's own tracks miss the cells' pin grid. These follow the 0.48 um
# site in x and the 0.42 um row grid in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# TIE CELLS
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

report_design_area
write_db $::env(STAGE_OUT)
