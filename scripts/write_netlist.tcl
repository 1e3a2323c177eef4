# ----------------------------------------------------------------------
# write_netlist.tcl
# Writes the Verilog netlist of one layout stage
# ----------------------------------------------------------------------

set input_db $::env(NETLIST_STAGE)
source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4

write_verilog $::env(NETLIST_OUT)
