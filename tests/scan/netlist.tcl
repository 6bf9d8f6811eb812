read_db $::env(NETLIST_DB)

# A bad input for a check is an edit of the database, sourced here.
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

write_verilog $::env(NETLIST_OUT)
