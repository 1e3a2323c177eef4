# ----------------------------------------------------------------------
# eco_23.tcl
# Release 2.3 steps of the functional ECO
# ----------------------------------------------------------------------

# Slew repair on the routed wires, as in release 2.2
source [file join [file dirname [info script]] eco_22.tcl]

# A new register is placed beside the nearest spare flop of its clock and
# takes that flop's leaf, so that a spare flop of its clock stays within
# reach for a later change in metal. The hclk leaves are few, and the leaf
# nearest to a new register's nets may hold no spare flop.
proc eco_placement {} {
    global new_registers block
    set spares {}
    foreach flop [$block getInsts] {
        if {![string match spare_*_flop_* [$flop getName]]} {
            continue
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne "NULL" && [ungated $leaf]} {
            lappend spares [list $flop $leaf [clock_port $leaf]]
        }
    }
    foreach inst $new_registers {
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        lassign [cell_centre $inst] x y
        set best {}
        foreach spare $spares {
            lassign $spare flop leaf flop_domain
            if {$flop_domain ne $domain} {
                continue
            }
            lassign [cell_centre $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $flop $leaf $distance]
            }
        }
        if {$best eq {}} {
            error "no spare flop of $domain for [$inst getName]"
        }
        lassign $best flop leaf
        $inst setLocation {*}[$flop getLocation]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
        puts "ECO: [$inst getName] placed beside [$flop getName] on [$leaf getName]"
    }
}
