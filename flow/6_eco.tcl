# ----------------------------------------------------------------------
# 6_eco.tcl
# Last setup and hold repair on the routed database
# ----------------------------------------------------------------------

set input_db   5_2_final
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} [dict merge $route_adjust $global_route_adjust] {
    set_global_routing_layer_adjustment $layer $adjustment
}
set bottom [lindex [split $signal_layers -] 0]
set top    [lindex [split $signal_layers -] 1]

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Fillers make way for the new cells.
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use

# Far ends of long nets that sign-off's extraction finds over the slew
# limit, where this session's estimate sees none, get a buffer halfway.
foreach load_name $slew_split_pins {
    set load [get_pins $load_name]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
    set points {}
    foreach pin [list $driver $load] {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        lappend points [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
    lassign $points x0 y0 x1 y1
    insert_buffer -buffer_cell $slew_split_buffer -load_pins [list $load] \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -buffer_name slew_split -net_name slew_split
}

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Every signal wire is routed again, not only the nets that the repair
# touched: the whole block routes in under a minute, and stale wires on
# nets whose cells moved are never left behind.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_report_file $reports/6_eco_congestion.rpt -allow_congestion \
    -congestion_iterations $route_congestion_rounds
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -or_seed $seed \
    -output_drc $reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/6_eco_antenna.rpt
check_wiring

filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/6_eco_check_drc.rpt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_eco.odb
write_def $results/6_final.def
write_verilog $results/cgp_final.v

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_eco_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_eco_hold.rpt
