# ----------------------------------------------------------------------
# eco_12.tcl
# Release 1.2 steps of the ECO stage
# ----------------------------------------------------------------------

# Sourced by eco/eco.tcl, whose globals these procs read: block, db,
# added, new_cells, fill_before, instances_before, patch, flops_by_domain.

source $::env(ECO_SPARE_PLAN)

# ----------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------

# The free sites are those that fill covered before it was taken out.
# Each row's fill is merged into segments, which the spares and the
# revision cells take from before the cells of the change are legalized.
proc free_segments {} {
    global fill_before db
    set rows [dict create]
    foreach entry $fill_before {
        lassign $entry name master_name x y orient
        set width [[$db findMaster $master_name] getWidth]
        dict lappend rows $y [list $x [expr {$x + $width}] $orient]
    }
    set segments [dict create]
    dict for {y pieces} $rows {
        set merged {}
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece x0 x1 orient
            if {$merged ne {} && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
            } else {
                lappend merged [list $x0 $x1 $orient]
            }
        }
        dict set segments $y $merged
    }
    return $segments
}

# Left edge of the free run of the given width nearest to a point, in
# the rows nearest first. The run is taken out of the free space.
proc take_space {x y width} {
    global free
    set best {}
    foreach row [lsort -integer [dict keys $free]] {
        set dy [expr {abs($row - $y)}]
        if {$best ne {} && $dy >= [lindex $best 0]} {
            continue
        }
        set index 0
        foreach segment [dict get $free $row] {
            lassign $segment x0 x1
            if {$x1 - $x0 >= $width} {
                set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
                set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
                set distance [expr {$dy + abs($left + $width / 2 - $x)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $row $index $left]
                }
            }
            incr index
        }
    }
    if {$best eq {}} {
        error "no free run of [expr {double($width) / $::dbu}] um near $x $y"
    }
    lassign $best distance row index left
    set segments [dict get $free $row]
    lassign [lindex $segments $index] x0 x1 orient
    set pieces {}
    if {$left > $x0} {
        lappend pieces [list $x0 $left $orient]
    }
    if {$left + $width < $x1} {
        lappend pieces [list [expr {$left + $width}] $x1 $orient]
    }
    dict set free $row [lreplace $segments $index $index {*}$pieces]
    return [list $left $row $orient]
}

proc set_in_place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------

# Each revision bit is a tie-high and tie-low pair placed side by side,
# where the cell that the read logic uses was first placed, so that a
# later release moves one connection in metal.
proc place_revision_cells {} {
    global block db patch new_cells added revision_cells
    set revision_cells {}
    foreach cell [dict get $patch unread_free_cells] {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] \
            [layout_name [dict get $cell name]]]
        lappend new_cells $inst
        lappend added $inst
    }
    set pairs [dict create]
    foreach inst $added {
        if {[regexp {^(.*)\.u_(high|low)$} [$inst getName] -> stem half]} {
            dict set pairs $stem $half $inst
        }
    }
    dict for {stem halves} $pairs {
        if {![dict exists $halves high] || ![dict exists $halves low]} {
            error "revision cell $stem lacks one of its tie cells"
        }
        set high [dict get $halves high]
        set low  [dict get $halves low]
        set used [expr {[[$high findITerm H] getNet] ne "NULL" ? $high : $low}]
        lassign [cell_centre $used] x y
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        lassign [take_space $x $y $width] left row orient
        set_in_place $high $left $row $orient
        set_in_place $low [expr {$left + [[$high getMaster] getWidth]}] $row $orient
        lappend revision_cells $high $low
        puts "ECO: revision cell $stem at [expr {double($left) / $::dbu}]\
            [expr {double($row) / $::dbu}]"
    }
    if {[dict size $pairs] != 8} {
        error "[dict size $pairs] revision cells in the layout, 8 expected"
    }
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Every input of a spare gate and the D pin of every spare flop is tied to
# the cluster's own tie cell, and outputs are left open. Spare flops take
# the nearest ungated leaf of their clock and join the nearest link of a
# chain of that clock, so that a later release uses one by moving D and
# QN in metal, with the clock tree and scan unchanged.
proc place_spares {} {
    global block db spare_plan spares spare_flops added
    set spares {}
    set spare_flops {}
    foreach cluster [dict get $spare_plan clusters] {
        set x [expr {round([dict get $cluster x_um] * $::dbu)}]
        set y [expr {round([dict get $cluster y_um] * $::dbu)}]
        set tie NULL
        set members {}
        foreach cell [dict get $cluster cells] {
            set master [$db findMaster [dict get $cell master]]
            if {$master eq "NULL"} {
                error "no master [dict get $cell master]"
            }
            set inst [odb::dbInst_create $block $master [dict get $cell name]]
            lassign [take_space $x $y [$master getWidth]] left row orient
            set_in_place $inst $left $row $orient
            lappend added $inst
            lappend spares [list $inst [dict get $cluster name] [dict get $cell kind]]
            lappend members [list $inst $cell]
            if {[dict get $cell kind] eq "source"} {
                set tie $inst
            }
        }
        if {$tie eq "NULL"} {
            error "cluster [dict get $cluster name] has no tie source"
        }
        set tie_net [odb::dbNet_create $block "[dict get $cluster name]_tie"]
        [lindex [outputs_of $tie] 0] connect $tie_net
        foreach member $members {
            lassign $member inst cell
            switch [dict get $cell kind] {
                gate {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                flop {
                    [$inst findITerm D] connect $tie_net
                    lappend spare_flops [list $inst [dict get $cell clock]]
                }
            }
        }
    }
    puts "ECO: [llength $spares] spare cells in [llength [dict get $spare_plan clusters]] clusters"
}

# The scan enable comes from the buffer that serves the nearest scan flop,
# as the port net itself would give the spare a short path that misses hold.
proc nearest_scan_enable {inst domain} {
    global flops_by_domain
    lassign [cell_centre $inst] x y
    set best {}
    foreach entry [dict get $flops_by_domain $domain] {
        set flop [lindex $entry 0]
        lassign [cell_centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list [[$flop findITerm SE] getNet] $distance]
        }
    }
    return [lindex $best 0]
}

# Registers on clock leaves that no clock gate drives
proc ungated_sinks {domain} {
    global flops_by_domain leaf_ungated
    set result {}
    foreach entry [dict get $flops_by_domain $domain] {
        set flop [lindex $entry 0]
        set net [[$flop findITerm CLK] getNet]
        if {![dict exists $leaf_ungated [$net getName]]} {
            dict set leaf_ungated [$net getName] [ungated $net]
        }
        if {[dict get $leaf_ungated [$net getName]]} {
            lappend result [list $net {*}[cell_centre $flop]]
        }
    }
    return $result
}

# Each spare flop takes the nearest ungated clock leaf, where a leaf that
# already carries a spare flop counts one reach farther away. So no leaf
# takes a second stub while a free one lies within the reach, and the few
# leaves of the fabric clock are shared out evenly.
proc nearest_ungated_leaf {inst domain} {
    global ungated_by_domain taken_leaves spare_plan
    if {![dict exists $ungated_by_domain $domain]} {
        dict set ungated_by_domain $domain [ungated_sinks $domain]
    }
    set penalty [expr {round([dict get $spare_plan reach_um] * $::dbu)}]
    lassign [cell_centre $inst] x y
    set best {}
    foreach entry [dict get $ungated_by_domain $domain] {
        lassign $entry net sink_x sink_y
        set taken [expr {[dict exists $taken_leaves [$net getName]] ? [dict get $taken_leaves [$net getName]] : 0}]
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y) + $taken * $penalty}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq {}} {
        error "no ungated $domain leaf for [$inst getName]"
    }
    dict incr taken_leaves [[lindex $best 0] getName]
    return [lindex $best 0]
}
set ungated_by_domain [dict create]
set taken_leaves [dict create]

# Chain predecessor of a scan flop, through buffers and inverters
proc chain_predecessor {flop} {
    set previous [driver_of [[$flop findITerm SI] getNet]]
    while {$previous ne "NULL" && ![string match *dbBTerm* $previous]
            && [regexp {^(BUF|INV|HB)} [[[$previous getInst] getMaster] getName]]} {
        set previous [driver_of [[[$previous getInst] findITerm A] getNet]]
    }
    if {$previous eq "NULL" || [string match *dbBTerm* $previous]} {
        return NULL
    }
    return [$previous getInst]
}

proc connect_spare_flops {} {
    global block spare_flops flops_by_domain
    foreach entry $spare_flops {
        lassign $entry inst domain
        set leaf [nearest_ungated_leaf $inst $domain]
        [$inst findITerm CLK] connect $leaf
        [$inst findITerm SE] connect [nearest_scan_enable $inst $domain]

        lassign [cell_centre $inst] x y
        set best {}
        foreach candidate [dict get $flops_by_domain $domain] {
            set flop [lindex $candidate 0]
            lassign [cell_centre $flop] flop_x flop_y
            set reach [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best ne {} && $reach >= [lindex $best 1]} {
                continue
            }
            set previous [chain_predecessor $flop]
            if {$previous eq "NULL" || ![string match SDFH* [[$previous getMaster] getName]]
                    || [first_stage $previous $domain] || [feeds $previous $flop]} {
                continue
            }
            lassign [cell_centre $previous] previous_x previous_y
            set distance [expr {$reach + abs($previous_x - $x) + abs($previous_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $flop $distance]
            }
        }
        if {$best eq {}} {
            error "no chain link for [$inst getName]"
        }
        set flop [lindex $best 0]
        set link [$flop findITerm SI]
        set net  [$link getNet]
        $link disconnect
        [$inst findITerm SI] connect $net
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
        $link connect $output
        puts "ECO: [$inst getName] on [$leaf getName], ahead of [$flop getName] in the chain"
    }
}

proc eco_placement {} {
    global block free revision_cells spares
    set ::dbu [$block getDbUnitsPerMicron]
    set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set free [free_segments]
    place_revision_cells
    place_spares
    connect_spare_flops
}

# ----------------------------------------------------------------------
# Repair on the nets of the change only
# ----------------------------------------------------------------------

# Every cell and net that the change did not add or rewire is marked to be
# left as it is, so repair can only buffer the change's nets and size its
# new cells. Spares and revision cells are never repaired.
proc kept_for_later {inst} {
    global revision_cells
    return [expr {[string match spare_* [$inst getName]] || [lsearch -exact $revision_cells $inst] >= 0}]
}
proc eco_before_repair {} {
    global block instances_before nets_before reports repair_round repair_masters setup_margin hold_margin \
        repair_frozen revision_cells
    incr repair_round
    set frozen {}
    set repair_masters [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set repair_masters $name [[$inst getMaster] getName]
        if {[dict exists $instances_before $name] || [is_fill $inst] || [kept_for_later $inst]} {
            lappend frozen $name
        }
    }
    # Tie nets of spares and revision cells stay as they are, so that a
    # later release finds each spare input on its cluster's tie net
    set tie_nets [dict create]
    foreach inst $revision_cells {
        foreach iterm [outputs_of $inst] {
            if {[$iterm getNet] ne "NULL"} {
                dict set tie_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set open_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {[string match spare_*_tie $name] || [dict exists $tie_nets $name]} {
            lappend frozen $name
        } elseif {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
            lappend frozen $name
        } else {
            lappend open_nets $name
        }
    }
    set_dont_touch $frozen
    set repair_frozen $frozen
    puts "ECO: repair round $repair_round on [llength $open_nets] nets of the change"

    set file [open $reports/eco_repair_paths.rpt a]
    puts $file "Round $repair_round, before repair: paths through the nets of the change under the margins"
    close $file
    foreach delay {max min} margin [list $setup_margin $hold_margin] {
        report_checks -path_delay $delay -through [get_nets $open_nets] -slack_max $margin \
            -group_path_count 20 -fields {slew cap fanout} >> $reports/eco_repair_paths.rpt
    }
}

proc eco_after_repair {} {
    global block repair_round repair_masters repair_lines reports repair_frozen
    set touched {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $repair_masters $name]} {
            set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
            lappend repair_lines "repair_added $repair_round $name $master [$net getName]"
            lappend touched $name
        } elseif {[dict get $repair_masters $name] ne $master} {
            set net [[lindex [outputs_of $inst] 0] getNet]
            lappend repair_lines "repair_resized $repair_round $name [dict get $repair_masters $name] $master [$net getName]"
            lappend touched $name
        }
    }
    unset_dont_touch $repair_frozen
    puts "ECO: repair round $repair_round changed [llength $touched] cells"

    set file [open $reports/eco_repair_paths.rpt a]
    puts $file "Round $repair_round, after repair: paths through each added or resized cell"
    close $file
    foreach name $touched {
        foreach delay {max min} {
            report_checks -path_delay $delay -through [get_cells $name] \
                -fields {slew cap fanout} >> $reports/eco_repair_paths.rpt
            report_checks -path_delay $delay -through [get_cells $name] -format end \
                > $reports/eco_repair_endpoint.rpt
            lappend repair_lines "repair_path $repair_round $name $delay [endpoint_line $reports/eco_repair_endpoint.rpt]"
        }
    }
}

# Endpoint and slack from a report in the end format
proc endpoint_line {path} {
    set file [open $path]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
            return "$endpoint $slack"
        }
    }
    return "none"
}
set repair_round 0
set repair_lines {}

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

proc eco_record {} {
    global record spares spare_flops revision_cells repair_lines
    set_dont_touch [concat [lmap entry $spares {[lindex $entry 0] getName}] \
                           [lmap inst $revision_cells {$inst getName}]]
    foreach entry $spares {
        lassign $entry inst cluster kind
        puts $record "added_spare [$inst getName] [[$inst getMaster] getName] $kind $cluster"
    }
    foreach entry $spare_flops {
        lassign $entry inst domain
        puts $record "added_spare_flop [$inst getName] $domain [[[$inst findITerm CLK] getNet] getName]"
    }
    foreach inst $revision_cells {
        puts $record "added_revision [$inst getName] [[$inst getMaster] getName]"
    }
    foreach line $repair_lines {
        puts $record $line
    }
}
