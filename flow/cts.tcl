source $::env(FLOW_DIR)/open.tcl
source [file dirname [info script]]/report_corners.tcl

set block [ord::get_db_block]

# SRAM CLOCKS
# The tree builder balanced the SRAMs on the macro tree behind chains of up
# to ten delay buffers, which clocked them 0.55 ns after the registers and
# cost every SRAM input about 1.1 ns of hold buffers. Their clock pins are
# taken off the clock net here and joined after the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters take
# at most eight sinks and the trunk gets a buffer every 100 um.
# At the top the tree builder moved the branch points that fell on the
# partitions and SRAMs into the channels between the partitions, so the
# register tree ran 1.2 mm west through a channel and back, and the
# registers' arrivals spread from 3.2 to 4.7 ns at the slow corner
# (top-cts-3). There the branch points stay where they fall and the
# legaliser moves the buffers to the nearest rows (3.0 to 3.8 ns). The
# top's tree also takes no non-default rule: its global route gave up the
# rule one root net at a time and started its congestion iterations over
# after each (top-route-2, top-route-6).
set tree_options {}
if {$top_routing_layer eq "TopMetal1"} {
  set tree_options {-no_obstruction_aware -apply_ndr none}
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets {*}$tree_options

# Each SRAM joins the tree net that clocks the nearest clock gates and has
# room under the fanout limit. It is then clocked with the gates, 0.6 to
# 0.8 ns before the registers at the slow corner, which gives its inputs
# hold and its read path time. The search starts from the SRAM's clock net
# as found by name, since the tree builder may have replaced the net object.
foreach entry $sram_clocks {
  lassign $entry pin root
  set nets [list [$block findNet $root]]
  set candidates {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        incr gates
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$gates && $loads < 8} {
      lappend candidates $net
    }
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $net]
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "no tree net with a clock gate and room for [[$pin getInst] getName]"
  }
  $pin connect [lindex $nearest 1]
  puts [format "sram clock: %s on %s, %.0f um from its driver" [[$pin getInst] getName] \
    [[lindex $nearest 1] getName] [ord::dbu_to_microns [lindex $nearest 0]]]
}
repair_clock_nets

# CLOCK FANOUT
# Liberty's fanout limit of 8 binds every clock net. The tree builder kept
# its leaf clusters to eight, but a root buffer behind a clock gate drove 16
# (top-signoff-1). Such a net's loads are split into groups of up to eight,
# in the order of their places, and each group gets a buffer of its own at
# its centre.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split_nets 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  set loads {}
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gated [expr {[[$iterm getMTerm] getName] eq "GCLK"}]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] <= 8 || ([$net getSigType] ne "CLOCK" && !$gated)} continue
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name clock_split_${split_nets}_[expr {$first / 8}]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
  }
  puts "clock fanout: [$net getName] drove [llength $loads], now [expr {([llength $loads] + 7) / 8}] buffers"
  incr split_nets
}
puts "clock fanout: $split_nets nets split"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, so the clock is propagated and
# the port budgets count from the registers' mean clock arrival. It measures
# that mean as it is read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# APB CLOCK INSERTION DELAY
# In mode shift the tester drives clk_i and pclk_i from one scan clock, so
# the APB registers must be clocked with the core registers. The core tree
# reaches its registers after the partitions' insertion delay, about 3 ns at
# the slow corner, and the APB tree after about 1.1 ns, which left 194 to
# 258 shift-mode hold misses of up to 1.41 ns (top-signoff-1). A chain of
# the tree's own buffers at the pclk_i pin makes up the difference at the
# slow corner. The APB port budgets count from the APB tree's mean arrival,
# and the functional crossings ignore clock latency, so neither changes.
if {[llength [get_clocks -quiet pclk_i]]} {
  set port_net [[$block findBTerm pclk_i] getNet]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] chain_x chain_y
  set stage_delay 0.1
  set stages 0
  for {set round 0} {$round < 8} {incr round} {
    set core_arrival [mean_clock_arrival clk_i slow]
    set apb_arrival [mean_clock_arrival pclk_i slow]
    puts [format "apb clock: %d stages, mean arrival %.3f ns against %.3f ns for clk_i" $stages $apb_arrival $core_arrival]
    set count [expr {round(($core_arrival - $apb_arrival) / $stage_delay)}]
    if {$count < 1} break
    for {set index 0} {$index < $count} {incr index} {
      set loads [$port_net getITerms]
      set net [odb::dbNet_create $block apb_delay_net_$stages]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master apb_delay_$stages]
      $buffer setLocation $chain_x $chain_y
      $buffer setPlacementStatus PLACED
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $net
      incr stages
    }
    estimate_parasitics -placement
    set stage_delay [expr {max(0.02, ([mean_clock_arrival pclk_i slow] - $apb_arrival) / $count)}]
  }
  detailed_placement
  read_constraints
  estimate_parasitics -placement
  puts [format "apb clock: %d stages, mean arrival slow %.3f / fast %.3f ns, clk_i slow %.3f / fast %.3f ns" $stages \
    [mean_clock_arrival pclk_i slow] [mean_clock_arrival pclk_i fast] [mean_clock_arrival clk_i slow] [mean_clock_arrival clk_i fast]]
}
report_corners tree

# REPAIR AT BOTH CORNERS
# Setup is repaired to 0.2 ns of slack and hold to 0.1 ns, which the routed
# wires take back.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_clock_skew -digits 3
report_design_area
puts "instances: [llength [$block getInsts]]"

write_db $::env(STAGE_OUT)
