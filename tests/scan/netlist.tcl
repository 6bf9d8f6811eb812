read_db $::env(SCAN_DB)

# A bad input for the check is an edit of the database, sourced here.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
