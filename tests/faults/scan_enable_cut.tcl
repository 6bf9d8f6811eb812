# Cuts one link of partition chain 3: its 150th flop, or the first after it
# whose D is not its scan data, loses the scan enable and loads D in shift. Sourced by tests/scan/netlist.tcl through SCAN_EDIT.
# A link runs through buffers and hold delay cells (mend-4's partition has
# one in front of the chain's first flop).
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set flop [next_flop [[$block findBTerm "scan_in_i\[3\]"] getNet]]
for {set position 1} {$position < 150} {incr position} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
# A flop whose D and SCD share a net (a shift register stitched in its own
# order) loads the same bit either way; the cut goes to the next one whose
# D differs.
while {[[$flop findITerm D] getNet] eq [[$flop findITerm SCD] getNet]} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
  incr position
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "scan fault: [$flop getName], flop $position of chain 3, takes SCE from a tie-low cell"
