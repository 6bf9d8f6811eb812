# Puts a buffer between one SRAM output and its capture register. Sourced
# by flow/report_targets.py through TARGETS_EDIT.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm {A_DOUT[0]}] getNet]
  if {$net ne "NULL"} break
}
set load {}
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
    set load $iterm
    break
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] capture_fault_buffer]
lassign [[$load getInst] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block capture_fault_net]
$load disconnect
$load connect $buffered
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
puts "targets fault: a buffer in front of [[$load getInst] getName]"
