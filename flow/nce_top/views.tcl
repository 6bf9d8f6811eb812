set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)

# LIBRARIES
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the chip. The SRAMs are
# characterised for their fast corner at -55 C, the cells at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_$macro_corner.lib
}

# DESIGN
# The partitions are linked from their own netlist and SPEF, not from their
# views, so that the top's arcs are those of flat timing. Through the
# partitions' views, the top's scan ports read up to 379 ps away from flat
# timing at the fast corner, because a view's clock-to-output treats the
# long wire that it drives as a lumped load, and its checks assume ideal
# slews at the partition's pins. This session runs in sta, because
# OpenROAD's link_design -hier left the top's nets into the partitions
# without their wires (0.030 pF read for 0.223 pF on one reset net).
read_verilog $::env(VIEW_PART_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
link_design nce_top

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "nce_part"} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {$copies ne {u_part0 u_part1 u_part2 u_part3}} {
  error "nce_top links {$copies} as nce_part, not u_part0 to u_part3"
}

# CONSTRAINTS
# The SDC without its driving cells, since write_timing_model would add the
# clock port's driver to every arc, and with the clock tree built, so that
# the clocks propagate. The test controls are released as in the flow, so
# the model keeps the scan arcs that the chip times in shift mode.
set ::nce_abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports {scan_en_i test_mode_i}]

# PARASITICS
# Read after the SDC: the SDC times the design to find the mean clock
# arrival, and with the SPEF already read, the wires of the output nets kept
# the SDC's 10 fF load when write_timing_model set it aside, which added 6
# to 7 ps to every clock-to-output arc at the fast corner.
foreach copy $copies {
  read_spef -path $copy $::env(VIEW_PART_SPEF)
}
read_spef $::env(VIEW_TOP_SPEF)
puts "view $corner: flat, $::env(VIEW_TOP_SPEF) and $::env(VIEW_PART_SPEF) in [llength $copies] copies,\
  constraints $::env(VIEW_SDC)"

# TIMING MODEL
write_timing_model -library_name nce_top_$corner -cell_name nce_top $::env(VIEW_OUT)
