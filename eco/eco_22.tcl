# ----------------------------------------------------------------------
# eco_22.tcl
# Release 2.2 steps of the functional ECO
# ----------------------------------------------------------------------

# Slew is repaired before each timing repair, the second time on the
# routed wires. The new cells' nets were first repaired on estimates, and
# sign-off read two of them 4% over the limit after routing.
proc eco_before_repair {} {
    repair_design -slew_margin $::slew_margin
}

# A new register is placed beside the nearest spare flop on its clock
# leaf, so that a spare flop of its clock stays within reach for a later
# change in metal, as the spare plan asks. At the centre of its nets the
# register of the data phase lay 65 um from the nearest one.
proc eco_placement {} {
    global new_registers
    foreach inst $new_registers {
        lassign [cell_centre $inst] x y
        set best {}
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            set flop [$iterm getInst]
            if {![string match spare_*_flop_* [$flop getName]]} {
                continue
            }
            lassign [cell_centre $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $flop $distance]
            }
        }
        if {$best eq {}} {
            error "no spare flop on the clock leaf of [$inst getName]"
        }
        set flop [lindex $best 0]
        $inst setLocation {*}[$flop getLocation]
        puts "ECO: [$inst getName] placed beside [$flop getName]"
    }
}
