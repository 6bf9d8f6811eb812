source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/input_diodes.tcl

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so the router can't
# judge a wire that ends on a partition input, nor one that runs from a
# partition output to a gate of the top. Each partition input pin gets a
# diode beside it with the SRAMs' inputs (flow/input_diodes.tcl), and each
# top gate that a partition drives gets one beside the gate here.
proc add_diode {block diode net x y} {
  set name "partition_diode_[llength [$block getInsts]]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set at_gates 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "nce_part"} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        add_diode $block $diode $net $x $y
        incr at_gates
      }
    }
  }
}
puts "partition diodes: $at_gates at driven gates"

# INPUT DIODES
# The partitions' and the SRAMs' inputs; the top's ports have theirs from
# the pins stage.
protect_inputs $block

global_connect
detailed_placement
check_placement -verbose
report_input_diodes $block $::env(BUILD_DIR)/reports/input_diodes.rpt
write_db $::env(STAGE_OUT)
