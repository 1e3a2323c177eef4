# ----------------------------------------------------------------------
# 2_1_global_place.tcl
# First global placement, for scan stitching
# ----------------------------------------------------------------------

set input_db 1_5_scan_swap
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $seed

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 2_1_global_place
