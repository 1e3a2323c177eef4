# ----------------------------------------------------------------------
# grade_g125.tcl
# Layout settings of the 1.25 GHz grade
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# At 0.8 ns the first placement missed by 44 ps on the miss-to-collector
# wire, launched 73 ps late by the tree. Repair with the router's higher
# effort, a lower price of area and up to 5% of the period as skew on
# purpose met at the tree and left 6 ps at global route (runs/r14_grade.rst).
set area_per_period 5
set effort          high
set useful_skew     40

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The grade takes the slot of release 1.3, so every signal pin is moved to
# its place there (PIN_PLAN, from the released DEF) once the stage has
# placed them.

# ----------------------------------------------------------------------
# Free space of a legal placement
# ----------------------------------------------------------------------

# Cell extents by row, {x0 x1} in database units
proc row_extents {} {
    set extents [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend extents [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $extents
}

# Left edge, row and orientation of the free run of the given width
# nearest to a point, within 20 rows. The run is marked as taken.
proc take_space {extents_name x y width} {
    upvar $extents_name extents
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y - $y)}]
        if {$dy > 20 * [$box dy] || ($best ne {} && $dy >= [lindex $best 0])} {
            continue
        }
        set taken {}
        if {[dict exists $extents $row_y]} {
            foreach piece [dict get $extents $row_y] {
                if {[lindex $piece 1] > [$box xMin] && [lindex $piece 0] < [$box xMax]} {
                    lappend taken $piece
                }
            }
            set taken [lsort -integer -index 0 $taken]
        }
        set left_edge [$box xMin]
        foreach piece [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $piece x0 x1
            set x0 [expr {min($x0, [$box xMax])}]
            if {$x0 - $left_edge >= $width} {
                set left [expr {min(max($x - $width / 2, $left_edge), $x0 - $width)}]
                set left [expr {$left_edge + (($left - $left_edge) / $::site_dbu) * $::site_dbu}]
                set distance [expr {$dy + abs($left + $width / 2 - $x)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $left $row_y [$row getOrient]]
                }
            }
            set left_edge [expr {max($left_edge, $x1)}]
        }
    }
    if {$best eq {}} {
        error "no free run of $width near $x $y"
    }
    lassign $best distance left row_y orient
    dict lappend extents $row_y [list $left [expr {$left + $width}]]
    return [list $left $row_y $orient]
}

proc set_in_place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------

# Repair would merge a revision tie cell into a neighbour's
proc keep_revision_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {u_regs.g_revision*u_cell.u_*} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    if {$count != 16} {
        error "$count revision tie cells, 16 expected"
    }
}

# Each revision bit's tie-high and tie-low cells abut in one row, at the
# free run nearest the connected half, so that a later release moves one
# connection in metal.
proc pair_revision_cells {} {
    set block [ord::get_db_block]
    set ::site_dbu [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set extents [row_extents]
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [$block findInst "u_regs.g_revision\[$bit\].u_cell.u_high"]
        set low  [$block findInst "u_regs.g_revision\[$bit\].u_cell.u_low"]
        if {$high eq "NULL" || $low eq "NULL"} {
            error "revision bit $bit lacks a tie cell"
        }
        set used  [expr {[[$high findITerm H] getNet] ne "NULL" ? $high : $low}]
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        lassign [take_space extents [[$used getBBox] xMin] [[$used getBBox] yMin] $width] left row_y orient
        set_in_place $high $left $row_y $orient
        set_in_place $low [expr {$left + [[$high getMaster] getWidth]}] $row_y $orient
    }
    puts "revision cells: 8 pairs side by side"
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The spare plan is derived from the legal placement, and its clusters go
# into free runs before the clock trees are built. Every spare input is
# tied to its cluster's own tie cell. The flops take the clock port's net,
# so that the tree builder gives them an ungated leaf, and the chains are
# cut again along the trees with them in (3_cts).
proc nearest_scan_enable {flops x y} {
    set best {}
    foreach flop $flops {
        lassign $flop net flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

proc place_spares {} {
    source $::env(SPARE_PLAN)
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set ::site_dbu [expr {round($::site_width * $dbu)}]
    set extents [row_extents]

    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend scan_flops [list [[$inst findITerm SE] getNet] [$box xMin] [$box yMin]]
        }
    }

    set count 0
    foreach cluster [dict get $spare_plan clusters] {
        set x [expr {round([dict get $cluster x_um] * $dbu)}]
        set y [expr {round([dict get $cluster y_um] * $dbu)}]
        set tie_net [odb::dbNet_create $block "[dict get $cluster name]_tie"]
        set members {}
        foreach cell [dict get $cluster cells] {
            set master [$db findMaster [dict get $cell master]]
            if {$master eq "NULL"} {
                error "no master [dict get $cell master]"
            }
            set inst [odb::dbInst_create $block $master [dict get $cell name]]
            lassign [take_space extents $x $y [$master getWidth]] left row_y orient
            set_in_place $inst $left $row_y $orient
            lappend members [list $inst $cell]
            incr count
        }
        foreach member $members {
            lassign $member inst cell
            set kind [dict get $cell kind]
            switch $kind {
                source {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                gate {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                flop {
                    # Left free of dont-touch, which stops the tree builder.
                    # SI is tied until the chains are cut again.
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SI] connect $tie_net
                    [$inst findITerm SE] connect [nearest_scan_enable $scan_flops $x $y]
                    [$inst findITerm CLK] connect [[$block findBTerm [dict get $cell clock]] getNet]
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
    }
    global_connect
    puts "spares: $count cells in [llength [dict get $spare_plan clusters]] clusters"
}

proc grade_step {point} {
    switch $point {
        after_pins    { source $::env(PIN_PLAN) }
        before_repair { keep_revision_cells }
        after_legal   { pair_revision_cells }
        before_cts    { place_spares }
    }
}
