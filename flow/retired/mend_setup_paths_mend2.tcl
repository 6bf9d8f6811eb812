# FIFTH ECO PASS AS MEND-2 RAN IT
# The setup pass's path mending as it ran in mend-2 (commit 683572f), kept
# for reference. No stage sources this file and no check runs it: on the
# routed databases of mend-4 its remove_buffers stopped the pass with
# GRT-0703 ("No segment was found in the routing that connects to the pin
# position"), and flow/eco.tcl now mends the setup paths by sizing and by
# buffers after weak drivers instead (runs record, A second core reset and
# the reset handshake). At commit 683572f, flow/eco.tcl defines this proc
# and its setup pass calls it as "mend_setup_paths 0.05 REPORT".

# SETUP PATH MENDING
# On each path that misses setup, or meets it by less than the margin, at
# the slow corner on the extracted wires: a buffer whose input net drives
# it alone is removed, and a gate of drive 1 takes the drive-2 cell of its
# function where the library has one. Port buffers and flip-flops stay.
# The report lists each change.
proc mend_setup_paths {margin report} {
  set handle [open $report w]
  set buffers {}
  set swaps {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    puts $handle "[get_full_name [get_property $end endpoint]]: slack [get_property $end slack]"
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match {input*} $name] || [string match {output*} $name] || [$inst isBlock]} continue
      if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
        set input [$inst findITerm A]
        if {[llength [[$input getNet] getITerms]] == 2 && [llength [[$input getNet] getBTerms]] == 0 && $name ni $buffers} {
          lappend buffers $name
        }
        continue
      }
      if {[regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> function] && [dict exists $swaps $name] == 0} {
        set bigger [[ord::get_db] findMaster ${function}_2]
        if {$bigger ne "NULL" && ![string match {*df*} $function]} {
          dict set swaps $name $bigger
        }
      }
    }
  }
  dict for {name bigger} $swaps {
    set inst [[ord::get_db_block] findInst $name]
    puts $handle "$name: [[$inst getMaster] getName] to [$bigger getName]"
    $inst swapMaster $bigger
  }
  foreach name $buffers {
    puts $handle "$name: removed"
  }
  close $handle

  # The resizer stops with EST-0104 on extracted wires, so it removes the
  # buffers on placement estimates.
  estimate_parasitics -placement
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "eco: [dict size $swaps] gates upsized and [llength $buffers] buffers removed on the paths within $margin ns of setup (report $report)"
  estimate_parasitics -placement
  read_corner_parasitics [file rootname $::env(STAGE_IN)]
}
