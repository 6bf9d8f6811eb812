# Paths and worst slack at each loaded corner, after a stage
proc report_corners {stage} {
  set reports $::env(BUILD_DIR)/reports
  foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -digits 3 > $reports/${stage}_hold_$scene.rpt
    set figures {}
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      lappend figures [format "%s wns %.3f tns %.3f" $check [expr {min($worst, 0.0)}] $total] \
        [format "worst %.3f" $worst]
    }
    puts "timing $stage $scene: [join $figures {, }]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
