yosys -import
package require json

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle

# LIBRARIES
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set liberty_args [list -liberty $stdcell_lib]
read_liberty -lib $stdcell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
  lappend liberty_args -liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

# Cells that the kit's flow keeps out of mapping. The clock gates come only
# from the RTL and from clockgate below.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

# READ
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level]
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
foreach macro $::env(MACROS) {
  lappend slang_args --blackboxed-module $macro
}
foreach include [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] {
  lappend slang_args -I $include
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $level

# The gates' test enable has no load until the gates are inferred.
setattr -set keep 1 w:test_clock_enable

# COARSE
synth -top $level -flatten -booth -noabc -run :fine
opt_clean -purge

# FINE
synth -top $level -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Each module that carries the net test_clock_enable gets gates on its enables
# of four flops or more, with SCE on that net, so that scan shift passes every
# gate. A module without the net keeps its enables as multiplexers.
set gate_count 0
foreach module [tee -q -s result.string select -list-mod *] {
  if {[llength [tee -q -s result.string select -list =$module/w:test_clock_enable]] == 0} {
    log "no test_clock_enable in $module: its enables stay as multiplexers"
    continue
  }
  yosys cd $module
  set existing [tee -q -s result.string select -list t:sg13g2_slgcp_1]
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
  foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    if {$gate ni $existing} {
      connect -port [lindex [split $gate /] end] SCE test_clock_enable
      incr gate_count
    }
  }
  yosys cd
}
log "inferred clock gates: $gate_count"

# FLOPS
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$liberty_args {*}$dont_use
opt

# LOGIC
# The ABC script maps for delay at the clock period. It is the flow's area
# script without its buffering, since buffers are left to repair_design.
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $reports/synth_check.txt check
check -assert -mapped
set summary {}
foreach {name selection} {all {} without_buffers {t:* t:sg13g2_buf_* %d}} {
  set text [tee -q -o $reports/synth_stat_$name.txt -s result.string stat -top $level {*}$liberty_args {*}$selection]
  set cells [lindex [regexp -all -inline -line {^\s*(\d+)\s+\S+\s+cells$} $text] end]
  set area [lindex [regexp -all -inline {Chip area for (?:module|top module) '[^']*': ([0-9.]+)} $text] end]
  lappend summary "$name: $cells cells, [format %.0f $area] um2"
}
log "synthesis [join $summary {; }] (macros included)"

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
