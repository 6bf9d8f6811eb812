source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  error "found [llength $flops] scan flops for $chains chains"
}

# CHAIN ORDER
# The flops are taken in bands of 30 um from the south edge, east to west and
# back again, and the path is cut into equal chains, so that chain 0 starts
# by the pins.
set band [ord::microns_to_dbu 30.0]
set ordered {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? $x : -$x}]
  lappend ordered [list $row $key $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# STITCHING
set enable [[$block findBTerm scan_en_i] getNet]
set length [expr {([llength $ordered] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
  set wire 0
  set last {}
  foreach member $members {
    set inst [lindex $member 2]
    set here [$inst getLocation]
    if {$last ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # The port moves from its tie-off onto the last flop's output. The tie
  # cell and any buffer behind it are left without load and are removed.
  set port [$block findBTerm "scan_out_o\[$chain\]"]
  set dead [$port getNet]
  $port connect $previous
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] <= 1} {
    set driver [lindex [$dead getITerms] 0]
    if {$driver ne "" && ![$driver isOutputSignal]} break
    odb::dbNet_destroy $dead
    set dead NULL
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match {sg13g2_buf_*} [[$cell getMaster] getName]] && ![string match {sg13g2_tie*} [[$cell getMaster] getName]]} {
      error "scan_out_o\[$chain\] was driven by [$cell getName], which is neither a tie-off nor a buffer"
    }
    set input [$cell findITerm A]
    if {$input ne "NULL"} {
      set dead [$input getNet]
    }
    odb::dbInst_destroy $cell
  }
  puts [format "scan chain %d: %d flops, %.0f um between flops" $chain [llength $members] [ord::dbu_to_microns $wire]]
}

# PORT BUFFERS
# Ports are buffered once the chains own the scan ports. buffer_ports skips
# inputs under case analysis, so the test controls get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en_i test_mode_i} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer
}

# PORT DIODES (flow/input_diodes.tcl)
# Fixed beside the pins once the port buffers stand and before the cells
# are legalized, so that global placement is as it was without them.
source $::env(FLOW_DIR)/input_diodes.tcl
place_port_diodes $block

# CONSTRAINT CHECK
# An unconstrained endpoint or unclocked register stops the flow here.
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] ne ""} {
  error "check_setup is not clean"
}

# The shift constraints must match the stitched design as well.
utl::teeStringBegin
read_sdc $::env(SDC_SHIFT)
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set shift_messages [utl::teeStringEnd]
if {[string trim $shift_messages] ne ""} {
  error "$::env(SDC_SHIFT) does not read clean"
}

report_design_area
write_db $::env(STAGE_OUT)
