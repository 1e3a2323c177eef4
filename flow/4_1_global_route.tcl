# ----------------------------------------------------------------------
# 4_1_global_route.tcl
# Global route and repair on routed wires
# ----------------------------------------------------------------------

set input_db   3_cts
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

# M8 and M9 are kept for the power mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} [dict merge $route_adjust $global_route_adjust] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The early end of the congestion rounds stopped while overflow was still
# falling by a quarter a round, so the rounds are given a fixed count.
global_route -congestion_report_file $reports/congestion.rpt -verbose \
    -congestion_iterations $route_congestion_rounds \
    -critical_nets_percentage $route_critical_nets

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement

# The block is routed again in full after repair. An incremental route
# has no congestion rounds, and it left overflow that a full one clears.
global_route -congestion_report_file $reports/congestion.rpt -verbose \
    -congestion_iterations $route_congestion_rounds \
    -critical_nets_percentage $route_critical_nets

estimate_parasitics -global_routing
check_antennas -report_file $reports/4_1_antenna.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/4_1_setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $reports/4_1_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/4_1_hold.rpt

save_stage 4_1_global_route
