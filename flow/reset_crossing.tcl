# CORE RESET INTO THE APB DOMAIN
# The core reset begins at a clk_i edge, so any register that it clears or
# sets asynchronously changes at a time unrelated to pclk_i. A pclk_i
# register must never take such a register's output as data, directly or
# through logic, and must not be cleared by the core reset itself, or an
# APB transfer that meets a core reset can complete with a mix of old and
# new bits (specification, Clocks and resets). The one exception is the
# first stage of a two-stage synchronizer of a single bit, named below,
# whose data must come from one register and nothing else. This sta session
# shows that on a netlist, in mode func. It reads no timing.
set check "reset crossing"
set netlists $::env(CROSSING_NETLISTS)
set first_stages {u_apb.u_ack_sync.first_q* u_apb.u_core_ready_sync.first_q* u_apb.u_epoch_sync.first_q*}
source [file join [file dirname [info script]] netlist_check.tcl]

create_clock -name core -period 9.71 [get_ports clk_i]
create_clock -name apb -period 25.0 [get_ports pclk_i]
set_case_analysis 0 [get_ports {test_mode_i scan_en_i}]

# Registers that the core reset clears or sets
set reset_net [get_nets -quiet core_rst_n]
set reset_driver {}
if {$reset_net ne ""} {
  set reset_driver [get_pins -quiet -of_objects $reset_net -filter "direction == output"]
}
if {[llength $reset_driver] != 1} {
  fail "no single driver of the core reset net core_rst_n"
  exit 1
}
set reached {}
foreach pin [get_fanout -from $reset_driver -flat -trace_arcs all] {
  dict set reached [get_full_name $pin] 1
}
set cleared {}
foreach pin [all_registers -async_pins] {
  if {[dict exists $reached [get_full_name $pin]]} {
    dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Registers of the APB domain
set apb_registers [all_registers -clock apb -cells -edge_triggered]
if {![llength $apb_registers]} {
  fail "no register is clocked by pclk_i"
}
if {[dict size $cleared] < 1000} {
  fail "only [dict size $cleared] registers are cleared by core_rst_n, so its tree was not traced"
}
if {$failures} {
  exit 1
}

set checked 0
set synchronizers 0
foreach register $apb_registers {
  set name [get_full_name $register]
  if {[dict exists $cleared $name]} {
    fail "$name is clocked by pclk_i and cleared by the core reset"
  }
  set data_pins [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
  if {[llength $data_pins] != 1} {
    fail "$name has no single D pin"
    continue
  }
  # A port is no register. On a routed netlist a port's net can also hold
  # an antenna diode, and the port then names two cells (mend-4).
  set sources {}
  foreach pin [get_fanin -to $data_pins -flat -startpoints_only -trace_arcs enabled] {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] eq "input" && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      lappend sources [get_full_name $cell]
    }
  }
  set exempt 0
  foreach pattern $first_stages {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr synchronizers
    if {[llength $sources] > 1} {
      fail "$name is a synchronizer's first stage but takes data from [llength $sources] registers"
    }
    continue
  }
  foreach source $sources {
    if {[dict exists $cleared $source]} {
      fail "$name takes data from $source, which the core reset clears asynchronously"
    }
  }
  incr checked
}
if {$synchronizers != [llength $first_stages]} {
  fail "found $synchronizers of the [llength $first_stages] synchronizer first stages"
}

set total [llength $apb_registers]
if {$failures} {
  puts "reset crossing: FAIL ($failures) over $total pclk_i registers, [dict size $cleared] registers cleared by core_rst_n"
  exit 1
}
puts "reset crossing: PASS $checked of $total pclk_i registers take no data from the [dict size $cleared] registers that core_rst_n clears, and $synchronizers synchronizer first stages take one register each"
