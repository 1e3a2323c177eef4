# ----------------------------------------------------------------------
# 6_eco.tcl
# Last setup and hold repair on the routed database
# ----------------------------------------------------------------------

set input_db   5_2_final
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom [lindex [split $signal_layers -] 0]
set top    [lindex [split $signal_layers -] 1]

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Fillers make way for the new cells, and only the nets that the repair
# touched are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -or_seed $seed \
    -output_drc $reports/6_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $reports/6_eco_antenna.rpt

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_eco_hold.rpt

save_stage 6_eco
write_verilog $results/cgp_eco.v
