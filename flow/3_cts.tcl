# ----------------------------------------------------------------------
# 3_cts.tcl
# Clock trees, then setup and hold repair
# ----------------------------------------------------------------------

set input_db 2_3_detail_place
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Macros off the tree
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked
# well before the flops. Their clock pins are taken off before the tree
# is built and joined to its nearest leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $max_skew

# ----------------------------------------------------------------------
# Macros onto the leaves
# ----------------------------------------------------------------------

proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[string match SDFH* $master]} {
                incr flops
            }
        }
        if {$flops > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each macro gets a buffer of its own, a twin of the nearest leaf buffer
# and driven from the same branch, so that it is clocked like the flops
# around it without loading that leaf's net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set index 0
foreach entry $macro_clocks {
    lassign $entry pin root_name
    set root [$block findNet $root_name]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf_buffer NULL
    set best_distance inf
    foreach leaf [leaf_nets $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set leaf_buffer $driver
            set best_distance $distance
        }
    }
    if {$leaf_buffer eq "NULL"} {
        $pin connect $root
        continue
    }
    set branch [[lindex [lmap iterm [$leaf_buffer getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $branch
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $pin connect $net
    set offset [expr {[[$pin getInst] getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu}]
    $buffer setLocation [expr {$px + $offset}] $py
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
repair_clock_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The constraints are read again so that port delays count from the
# built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
scan_enable_setup

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_cts_setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/3_cts_hold.rpt

save_stage 3_cts
