source $::env(FLOW_DIR)/open.tcl
source [file dirname [info script]]/report_corners.tcl
source [file dirname [info script]]/input_diodes.tcl

set block [ord::get_db_block]
set build $::env(BUILD_DIR)

# FILL
# Plain fill cells only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# SUPPLY CHECK
# Every supply pin, fill cells' included, must sit on a supply net.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected, for example [lrange $floating 0 4]"
}

# INPUT DIODES (flow/input_diodes.tcl)
report_input_diodes $block $build/reports/final_input_diodes.rpt

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED WIRES
# final.spef holds the nominal wires, final_slow.spef and final_fast.spef
# those of sign-off's corners.
read_extracted_parasitics $build/final
report_corners final
report_design_area
puts "instances: [llength [$block getInsts]]"
