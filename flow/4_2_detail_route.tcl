# ----------------------------------------------------------------------
# 4_2_detail_route.tcl
# Detailed route and antenna check
# ----------------------------------------------------------------------

set input_db   4_1_global_route
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom [lindex [split $signal_layers -] 0]
set top    [lindex [split $signal_layers -] 1]

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -or_seed $seed \
    -output_drc $reports/4_2_route_drc.rpt -verbose 1

check_antennas -report_file $reports/4_2_antenna.rpt
hook_check_wiring

hook_extract
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/4_2_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/4_2_hold.rpt

save_stage 4_2_detail_route
