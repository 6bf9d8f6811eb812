# Cuts one link of partition chain 3: its 150th flop loses the scan enable
# and loads D in shift. Sourced by tests/scan/netlist.tcl through SCAN_EDIT.
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "scan fault: [$flop getName] takes SCE from a tie-low cell"
