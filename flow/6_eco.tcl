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

hook_extract
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Each instance's master and place, and each net's pins, before repair
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [instance_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# A grade may ask this stage for more setup margin than the earlier ones
if {![info exists eco_setup_margin]} {
    set eco_setup_margin $setup_margin
}

# Fillers make way for the new cells.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use

# Only new and resized cells move in legalization, so that the wires of
# every other cell stay valid.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
        && [dict get $instances_before $name] eq [instance_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Wires are taken off the nets whose pins changed or whose cells were
# added, resized or moved. Every other wire stays as the repair saw it
# in extraction: a full reroute after the last repair had moved a long
# net to M2 and broken its slew limit at sign-off (R06).
set changed_instances {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]
        || [dict get $instances_before $name] ne [instance_state $inst]} {
        lappend changed_instances $inst
    }
}
set rerouted [dict create]
foreach inst $changed_instances {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set rerouted $name $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $changed_instances] cells added or changed, [dict size $rerouted] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -or_seed $seed \
    -output_drc $reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/6_eco_antenna.rpt
hook_check_wiring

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

hook_extract
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_eco_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/6_eco_hold.rpt
