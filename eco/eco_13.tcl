# ----------------------------------------------------------------------
# eco_13.tcl
# Metal-only change of release 1.3 on spare cells
# ----------------------------------------------------------------------

# The stage runs in three sessions, chosen by ECO13_STEP:
#   patch  reconnects the spares on the routed database of release 1.2
#          and takes the wires off every net whose pins changed
#   route  routes those nets alone, in a session read from the DEF in
#          which every other net is special, so that no held wire moves
#   final  reads the spliced DEF back and writes the database, netlist
#          and reports
set step $::env(ECO13_STEP)
if {$step eq "patch"} {
    set input_db     0_released
    set clocks_built 1
}
source [file join [file dirname [info script]] .. flow open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc changed_nets {} {
    global reports
    set names {}
    set record [open $reports/eco_changes.txt]
    foreach line [split [read $record] \n] {
        if {[lindex $line 0] eq "rerouted_net"} {
            lappend names [lindex $line 1]
        }
    }
    close $record
    return $names
}

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

if {$step eq "patch"} {
    source $::env(ECO_SPARE_MAP)
    set block [ord::get_db_block]
    set record [open $reports/eco_changes.txt w]
    set touched [dict create]

    proc net_named {name} {
        global block
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }

    proc reconnect {inst_name pin net_name} {
        global block record touched
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name"
        }
        # Spares and their tie nets were marked dont-touch against repair
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        set old_name "-"
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            set old_name [$old getName]
            dict set touched $old_name 1
            $iterm disconnect
        }
        set new_name "-"
        if {$net_name ne ""} {
            [net_named $net_name] setDoNotTouch 0
            $iterm connect [net_named $net_name]
            set new_name $net_name
            dict set touched $net_name 1
        }
        puts $record "rewired $inst_name/$pin $old_name $new_name"
    }

    foreach connection [dict get $spare_map connections] {
        reconnect [dict get $connection inst] [dict get $connection pin] [dict get $connection net]
    }
    foreach rewire [dict get $spare_map rewires] {
        set new [dict get $rewire new]
        reconnect [dict get $rewire inst] [dict get $rewire pin] [expr {$new eq "None" ? "" : $new}]
    }
    foreach cell [dict get $spare_map used_spares] {
        puts $record [format "used_spare %s %s %s %s %.2f" [dict get $cell name] [dict get $cell master] \
            [dict get $cell function] [dict get $cell net] [dict get $cell distance_um]]
    }
    puts $record "revision_bit 0 0 1"

    # Nets left with no pins are removed
    dict for {name _} $touched {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
            puts $record "removed_net $name"
            dict unset touched $name
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $record "rerouted_net $name"
    }
    close $record
    puts "ECO: [dict size $touched] nets to route"
    write_def $results/6_patched.def
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

if {$step eq "route"} {
    read_def $results/6_patched.def
    set block [ord::get_db_block]
    set changed [dict create]
    foreach name [changed_nets] {
        dict set changed $name 1
    }

    # Every other net becomes special, with its wires as special wires
    set shape [odb::dbShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "ECO: $held nets held, [dict size $changed] nets routed"

    source $::env(ECO_SPARE_MAP)
    set route_layers [dict get $spare_map route_layers]
    set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
    global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
    detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
        -droute_end_iter $route_iterations -or_seed $seed -output_drc $reports/eco_drc.rpt -verbose 1

    # The long status wire has no diode to fall back on, since no cell may be added
    puts "ECO: [check_antennas -report_file $reports/eco_antenna.rpt] nets with antenna violations"
    write_def $results/6_routed_changed.def
}

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

if {$step eq "final"} {
    read_def $results/6_final.def
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    scan_enable_setup
    hook_setup

    write_db $results/6_eco.odb
    write_verilog $results/cgp_final.v

    hook_extract
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
    report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_hold.rpt
    foreach net [changed_nets] {
        set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
        if {[llength $pins] > 0} {
            report_checks -path_delay max -through $pins -fields {slew cap} >> $reports/eco_setup.rpt
            report_checks -path_delay min -through $pins >> $reports/eco_hold.rpt
        }
    }
}
