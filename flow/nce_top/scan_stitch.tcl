source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# COLUMN REGION
# The region has kept the netlist's cells in the column through global
# placement. It goes now, because the detailed placer treats a region as a
# fence and would push the resizer's buffers out of the column.
set group [$block findGroup column]
if {$group eq "NULL"} {
  error "the column region is missing"
}
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# SCAN FLOPS BY DOMAIN
set domains [dict create clk_i {} pclk_i {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "[$inst getName] is clocked by {$clocks}, not by one of [dict keys $domains]"
  }
  dict lappend domains $clocks $inst
}
set core_flops [dict get $domains clk_i]
set apb_flops [dict get $domains pclk_i]
if {[llength $core_flops] < $chains || [llength $apb_flops] == 0} {
  error "found [llength $core_flops] core and [llength $apb_flops] APB scan flops for $chains chains"
}

# CHAIN ORDER
# Flops are taken in bands of 30 um from the south edge, east to west and
# back again.
proc in_bands {flops} {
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
  return [lmap entry $ordered {lindex $entry 2}]
}

# Chain 0 starts with the APB flops and goes on, behind a lockup latch,
# into the core flops. The other chains hold core flops only, and all chains
# are of equal length.
set length [expr {([llength $core_flops] + [llength $apb_flops] + $chains - 1) / $chains}]
set core_ordered [in_bands $core_flops]
set first_core [expr {$length - [llength $apb_flops]}]
set members [list [concat [in_bands $apb_flops] [lrange $core_ordered 0 [expr {$first_core - 1}]]]]
for {set chain 1} {$chain < $chains} {incr chain} {
  set start [expr {$first_core + ($chain - 1) * $length}]
  lappend members [lrange $core_ordered $start [expr {$start + $length - 1}]]
}

# A chain that ends on a synchronizer's first stage would carry a
# metastable capture to the tester: that flop trades places with the one
# before it.
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  set last [lindex $flops end]
  if {[regexp {(^|\.)first_q\$} [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    lset members $chain $flops
  }
}

# LOCKUP LATCH
# The latch is transparent while the APB clock is low, so the core flop
# after it sees the last APB bit held for half a shift cycle, whatever the
# skew between the two clock trees.
set last_apb [lindex $members 0 [expr {[llength $apb_flops] - 1}]]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup]
set lockup_high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_high]
foreach inst [list $lockup $lockup_high] {
  $inst setLocation {*}[$last_apb getLocation]
  $inst setPlacementStatus PLACED
}
[$lockup findITerm GATE_N] connect [[$last_apb findITerm CLK] getNet]
set lockup_reset [odb::dbNet_create $block scan_lockup_reset]
[$lockup_high findITerm L_HI] connect $lockup_reset
[$lockup findITerm RESET_B] connect $lockup_reset

# STITCHING
set enable [[$block findBTerm scan_en_i] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in_i\[$chain\]"] getNet]
  set wire 0
  set last {}
  foreach inst [lindex $members $chain] {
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
    if {$inst eq $last_apb} {
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q] connect $previous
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
  puts [format "scan chain %d: %d flops, %.0f um between flops" $chain [llength [lindex $members $chain]] [ord::dbu_to_microns $wire]]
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
# are legalized, so that global placement is as it was without them. The
# APB inputs enter the west channel, 29.82 um wide, on 30 um of the west
# edge, where the rows within 20 um of the pins held too few free slots
# (top-diode-1), so the search reaches 50 um here.
source $::env(FLOW_DIR)/input_diodes.tcl
place_port_diodes $block 50.0

# CONSTRAINT CHECK
# An unconstrained endpoint or unclocked register stops the flow here. The
# two resets are asynchronous and bounded by set_max_delay, so they alone
# may have no input delay. check_setup counts the D pin of the core reset
# synchronizer's first stage as unconstrained, since only that bound times
# it, so that pin alone may be listed too.
proc check_constraints {sdc} {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  set messages [utl::teeStringEnd]
  set pattern {Warning: There are \d+ input ports missing set_input_delay\.\n((?:  \S+\n?)+)}
  if {[regexp $pattern $messages block ports] && [lsort $ports] eq {presetn_i rst_ni}} {
    set messages [string map [list $block {}] $messages]
  }
  set pattern {Warning: There is 1 unconstrained endpoint\.\n  (\S+)\n?}
  if {[regexp $pattern $messages block endpoint] && [string match {u_core_reset.first_q*/D} $endpoint]} {
    set messages [string map [list $block {}] $messages]
  }
  if {[string trim $messages] ne ""} {
    error "$sdc does not read clean"
  }
}
check_constraints $::env(SDC_FUNC)

# The shift constraints must match the stitched design as well.
read_sdc $::env(SDC_SHIFT)
check_constraints $::env(SDC_SHIFT)

report_design_area
write_db $::env(STAGE_OUT)
