# ----------------------------------------------------------------------
# grade_lp.tcl
# Layout settings of release 2.1, the low-power revision of the
# 1.25 GHz grade
# ----------------------------------------------------------------------

# Release 2.1 is laid out as the grade is (pins of the slot, spares,
# revision cells, repair settings), with the macro clock gates below.
source [file join [file dirname [info script]] grade_g125.tcl]

# ----------------------------------------------------------------------
# Last repair
# ----------------------------------------------------------------------

# Sign-off read the worst setup path of the routed layout 0.7 and 1.5 ps
# below the router's own timing in two layouts of this release (lp2, and
# L21 before this margin), so the last repair keeps 4 ps in hand.
set eco_setup_margin 4

# ----------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------

# In release 2.1 each table bank-way pair and each filter macro takes its
# clock from a clock gate of its own (cgp_clock_gate in the RTL). The
# tree stage takes the macro clock pins off the tree and joins each to a
# copy of its nearest leaf buffer; a pin behind a gate finds no leaf on
# the gate's output net and is joined to that net again. The gates are
# handled here instead:
#  - before the tree is built, each gate's clock pin is taken off the
#    tree as the macros' are, so that the tree builder neither balances
#    the gate as a sink nor builds a tree behind it;
#  - after the macros are joined, each gate is fed from the net one level
#    above the branch that feeds its nearest leaf buffer, and drives a
#    clock buffer of that leaf buffer's kind, which drives the macro clock
#    pins. The gate then stands where a tree buffer would, and the gate
#    and the buffer together take the place of the leaf copy that release
#    2.0 gave each macro, so that the macro clock arrives about where it
#    did in release 2.0.
#  - the gate and its buffer are placed beside the macro clock pins that
#    they drive.

set macro_gates {}

# Clock gates whose output net holds a macro clock pin
proc find_macro_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend gates $inst
                break
            }
        }
    }
    return $gates
}

proc macro_gates_off {} {
    global macro_gates
    foreach gate [find_macro_gates] {
        set pin [$gate findITerm CLK]
        lappend macro_gates [list $gate [[$pin getNet] getName]]
        $pin disconnect
    }
    puts "macro clock gates: [llength $macro_gates] taken off the tree"
    if {[llength $macro_gates] != 20} {
        error "expected 20 macro clock gates (16 table pairs, 4 filter macros), found [llength $macro_gates]"
    }
}

# Input net of a buffer or gate
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc macro_gates_on {} {
    global macro_gates
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set index 0
    foreach entry $macro_gates {
        lassign $entry gate root_name
        set root  [$block findNet $root_name]
        set gated [[$gate findITerm GCLK] getNet]

        # Macro clock pins behind the gate, and the point beside them
        set pins {}
        set xs {}
        set ys {}
        foreach iterm [$gated getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
                set box [$iterm getBBox]
                set offset [expr {[[$iterm getInst] getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu}]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2 + $offset}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set px [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set py [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]

        # Nearest leaf buffer, its branch, and the net above that branch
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
            error "no leaf buffer for macro clock gate [$gate getName]"
        }
        set branch [input_net $leaf_buffer]
        set parent [net_driver $branch]
        set feed $branch
        if {$parent ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$parent getMaster] getName]]} {
            set feed [input_net $parent]
        }

        # Gate on the feed, buffer between gate and macro pins
        [$gate findITerm CLK] connect $feed
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_gate_$index]
        set net [odb::dbNet_create $block clknet_macro_gate_$index]
        $net setSigType CLOCK
        $gated setSigType CLOCK
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $gated
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        $gate setLocation $px [expr {$py + 2 * $dbu}]
        $gate setPlacementStatus PLACED
        puts "macro clock gate [$gate getName]: fed from [$feed getName], [llength $pins] macro pins"
        incr index
    }
}

# ----------------------------------------------------------------------
# Fabric-clock registers held through the tree stage
# ----------------------------------------------------------------------

# The spare plan covers each hclk register with one of the few hclk spare
# flops, from the placement before the tree. Repair in the tree stage of
# the first layout moved u_regs.u_core_reset_sync.first by 22.7 um, beyond
# the reach of its spare flop, so the hclk registers are locked from the
# macro clocks to the end of repair.
set held_registers {}

proc hold_hclk_registers {} {
    global held_registers
    foreach entry [dict get [scan_flops] hclk] {
        set inst [lindex $entry 0]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held_registers $inst
        }
    }
    puts "hclk registers held: [llength $held_registers]"
}

proc release_hclk_registers {} {
    global held_registers
    foreach inst $held_registers {
        $inst setPlacementStatus PLACED
    }
}

proc grade_step {point} {
    switch $point {
        after_pins         { source $::env(PIN_PLAN) }
        before_repair      { keep_revision_cells }
        after_legal        { pair_revision_cells }
        before_cts         { place_spares; macro_gates_off }
        after_macro_clocks { macro_gates_on; hold_hclk_registers }
        after_repair       { release_hclk_registers }
    }
}
