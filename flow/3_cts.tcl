# ----------------------------------------------------------------------
# 3_cts.tcl
# Clock trees, then setup and hold repair
# ----------------------------------------------------------------------

set input_db 2_3_detail_place
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
grade_step before_cts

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
grade_step after_macro_clocks
global_connect
detailed_placement
hook_balance_clocks

# ----------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------

# A shift link between flops on different branches of the tree sees the
# early and late derates on all of its uncommon clock path as hold, and
# the 168 clock gates make most location-stitched neighbours such pairs.
# The chains are cut again from a walk of each tree: the flops of one
# leaf follow each other, and each branch is entered at its nearest item.
set scan_entries [dict create]
set flops [scan_flops]
foreach entry [concat [dict get $flops clk] [dict get $flops hclk]] {
    dict set scan_entries [lindex $entry 0] $entry
}

# Items on a clock net: its flops, and the nets below each buffer or gate
proc tree_items {net} {
    global scan_entries
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[dict exists $scan_entries $inst] && $pin eq "CLK"} {
            lappend flops [dict get $scan_entries $inst]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend branches [$out getNet]
                }
            }
        }
    }
    return [list $flops $branches]
}

# Flops below a clock net, kept by net for the walk
proc subtree_flops {net} {
    global subtree
    lassign [tree_items $net] flops branches
    foreach branch $branches {
        lappend flops {*}[subtree_flops $branch]
    }
    dict set subtree $net $flops
    return $flops
}

proc nearest {flops} {
    global walk_x walk_y
    set best inf
    foreach flop $flops {
        lassign $flop - x y
        set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Each step goes to the nearest flop of the net, or into the branch that
# holds the nearest flop, and finishes that branch before moving on.
proc walk_tree {net} {
    global subtree walk_x walk_y
    lassign [tree_items $net] flops branches
    set items {}
    foreach flop $flops {
        lappend items [list flop $flop]
    }
    foreach branch $branches {
        lappend items [list branch $branch]
    }

    set ordered {}
    while {$items ne {}} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            lassign $item kind data
            if {$kind eq "flop"} {
                set distance [nearest [list $data]]
            } else {
                set distance [nearest [dict get $subtree $data]]
            }
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind data
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ordered $data
            lassign $data - walk_x walk_y
        } else {
            lappend ordered {*}[walk_tree $data]
        }
    }
    return $ordered
}

foreach domain {clk hclk} {
    set port [$block findBTerm $domain]
    set box  [$port getBBox]
    set walk_x [expr {double([$box xMin]) / $dbu}]
    set walk_y [expr {double([$box yMin]) / $dbu}]
    set subtree [dict create]
    subtree_flops [$port getNet]
    set order($domain) [walk_tree [$port getNet]]
    if {[llength $order($domain)] != [llength [dict get $flops $domain]]} {
        error "the $domain tree reaches [llength $order($domain)] of\
            [llength [dict get $flops $domain]] scan flops"
    }
}

# Chain ends: the net after the scan_in port buffer, and the input of the
# scan_out port buffer. Repair buffers between these and the old end
# flops go with the old links.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {[[$load getMTerm] getName] ne "SI"} {
        set net [[[$load getInst] findITerm Y] getNet]
    }
    lappend heads $net

    set tail [$block findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$tail getNet]]
    if {![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        set tail [[$driver getInst] findITerm A]
    }
    lappend tails $tail
}

set loose {}
foreach entry [dict values $scan_entries] {
    set pin [[lindex $entry 0] findITerm SI]
    lappend loose [[$pin getNet] getName]
    $pin disconnect
}
foreach tail $tails {
    lappend loose [[$tail getNet] getName]
    $tail disconnect
}
foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded $net
    }
}

set chains [cut_chains $order(clk) $order(hclk)]
dict for {chain chain_flops} $chains {
    stitch_chain [lindex $heads $chain] $chain_flops [lindex $tails $chain]
}
chain_record $reports/3_cts_scan_chains.txt $chains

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
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement
grade_step after_repair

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
