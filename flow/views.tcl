# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout, one corner a session
# ----------------------------------------------------------------------

set input_db   6_eco
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_timing_model -corner $corner -library_name cgp_$corner -cell_name $design $views/cgp_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/cgp.lef
    write_verilog $views/cgp.v
    write_spef $views/cgp.spef
    write_sdc -map_hpins $views/cgp.sdc
}
