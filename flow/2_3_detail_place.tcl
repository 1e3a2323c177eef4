# ----------------------------------------------------------------------
# 2_3_detail_place.tcl
# Port buffers, design repair and legal placement
# ----------------------------------------------------------------------

set input_db 2_2_scan_stitch
source [file join [file dirname [info script]] open.tcl]
grade_step before_repair

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $seed -incremental

# The density cap at the band's mouth steers global placement only. The
# legality check counts the fixed taps and end caps under it as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Repair builds the buffer trees of high-fanout nets, scan_en among them.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
improve_placement
grade_step after_legal
check_placement

estimate_parasitics -placement
report_net scan_en
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 2_3_detail_place
