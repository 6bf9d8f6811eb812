set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set parasitics [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS) ne "none"}]
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

proc finish {} {
  global level mode corner failures
  puts "flat timing $level $mode $corner: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# INPUT FILES
# A missing file ends the session as a failure before anything is read.
set netlists [list $::env(FLAT_PART_NETLIST)]
if {$level eq "nce_top"} {
  lappend netlists $::env(FLAT_TOP_NETLIST)
}
set inputs [concat $netlists [list $::env(FLAT_SDC)]]
if {$parasitics} {
  lappend inputs $::env(FLAT_PART_SPEF)
  if {$level eq "nce_top"} {
    lappend inputs $::env(FLAT_TOP_SPEF)
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
if {$failures} {
  finish
}

# LIBRARIES
# One corner a session. The SRAMs are characterised for their fast corner at
# -55 C, the cells at -40 C.
set platform $::env(PLATFORM_DIR)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_$macro_corner.lib
}

# DESIGN
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

set partitions {}
if {$level eq "nce_top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "nce_part"} {
      lappend partitions [get_full_name $cell]
    }
  }
  set partitions [lsort $partitions]
  if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
    fail "nce_top links {$partitions} as nce_part, not u_part0 to u_part3"
    finish
  }
}

# PARASITICS
# Each partition copy takes the partition's own SPEF under its instance.
# The top's SPEF must be read first. Read after the partitions' SPEFs, it
# leaves every net that crosses a partition's edge with only one side's
# wire, and the clock nets into the partitions then lost about 110 fF each.
if {$parasitics} {
  if {$level eq "nce_top"} {
    read_spef $::env(FLAT_TOP_SPEF)
  } else {
    read_spef $::env(FLAT_PART_SPEF)
  }
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
  }
} else {
  puts "note: no parasitics, so every figure is an estimate from wire-free delays"
}

# CONSTRAINTS
# With a built tree the SDC's port budgets count from the mean clock arrival
# and every clock is propagated.
set ::clock_tree_built [expr {[info exists ::env(FLAT_CLOCK_TREE)] ? $::env(FLAT_CLOCK_TREE) : 1}]
set sta_recovery_removal_checks_enabled 1

# The level's sign-off takes that mean over its own registers alone, with
# the partitions and SRAMs as macros. Their clock pins are held constant
# while the SDC is read, so that the port budgets count from the same
# registers here. With them, the top's mean came 0.32 ns early at the slow
# corner. A disabled pin would still be counted, since the clock reaches it.
set macro_clocks {}
if {$::clock_tree_built} {
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $::env(MACROS) || [lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
      lappend macro_clocks $pin
    }
  }
}
if {[llength $macro_clocks]} {
  set_case_analysis 0 $macro_clocks
}
read_sdc $::env(FLAT_SDC)
if {[llength $macro_clocks]} {
  unset_case_analysis $macro_clocks
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SECTIONS
# Each section is the worst setup and hold path that matches its selection.
# An empty section or a negative slack fails.
set table {}
set handle [open $report w]
puts $handle "flat timing $level $mode $corner"
close $handle

proc section {title args} {
  global report table
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "$title has no [dict get {max setup min hold} $side] path"
      lappend slacks "-"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    if {$worst < 0} {
      fail [format "%s %s slack %.3f ns" $title [dict get {max setup min hold} $side] $worst]
    }
    lappend slacks [format "%.3f" $worst]
    set handle [open $report a]
    puts $handle "\n== $title, [dict get {max setup min hold} $side]"
    close $handle
    sta::redirect_file_append_begin $report
    report_checks {*}$args -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
  }
  lappend table [list $title {*}$slacks]
}

section "all paths"
if {$level eq "nce_top" && $mode eq "func"} {
  foreach partition $partitions {
    section "halt_i of $partition" -through [get_pins $partition/halt_i]
  }
  section "L1 inputs" -from [get_ports {l1_gnt_i l1_rvalid_i l1_rdata_i[*]}]
  section "L1 outputs" -to [get_ports {l1_req_o l1_we_o l1_addr_o[*] l1_wdata_o[*]}]
  section "fault outputs" -to [get_ports {fault_ce_o fault_ue_o fault_mismatch_o irq_o}]
} elseif {$level eq "nce_part" && $mode eq "func"} {
  section "halt_i" -from [get_ports halt_i]
  section "registered inputs" -from [get_ports {load_* iss_* act_*}]
  section "registered outputs" -to [get_ports {drn_* ecc_*}]
} else {
  section "scan inputs" -from [get_ports {scan_in_i[*]}]
  section "scan outputs" -to [get_ports {scan_out_o[*]}]
}

# SUMMARY
puts [format "%-24s %10s %10s" section "setup ns" "hold ns"]
foreach row $table {
  puts [format "%-24s %10s %10s" {*}$row]
}
finish
