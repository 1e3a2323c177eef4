# ----------------------------------------------------------------------
# eco.tcl
# Functional ECO on the released routed database
# ----------------------------------------------------------------------

set input_db     0_released
set clocks_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)

# A later release adds steps of its own as procs named eco_STEP
proc eco_hook {step} {
    if {[info commands eco_$step] ne ""} {
        eco_$step
    }
}
if {[info exists ::env(ECO_STEPS)]} {
    source $::env(ECO_STEPS)
}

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
# State before the change
# ----------------------------------------------------------------------

proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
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

# ----------------------------------------------------------------------
# Lookup by name
# ----------------------------------------------------------------------

# Names in the layout escape bus brackets; the patch gives them plain.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A pin name with a bit, such as rd_out[3], is an MTerm of that name.
# A held cell that an earlier change left without a net, such as the
# unread half of a revision cell, gets a new net when it is read again.
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" && [$inst isDoNotTouch] && [$iterm isOutputSignal]} {
        set net [odb::dbNet_create [ord::get_db_block] "${::prefix}_held_[$inst getId]"]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch 1
        puts "ECO: held cell [$inst getName] read again on [$net getName]"
    }
    if {$net eq "NULL"} {
        error "pin [$inst getName]/$pin has no net"
    }
    return $net
}

set new_nets [dict create]
proc reference_net {reference} {
    global new_nets block
    if {[dict exists $reference port]} {
        set bterm [$block findBTerm [dict get $reference port]]
        if {$bterm eq "NULL"} {
            error "no port [dict get $reference port]"
        }
        return [$bterm getNet]
    }
    if {[dict exists $reference pin]} {
        lassign [dict get $reference pin] name pin
        return [pin_net [find_inst $name] $pin]
    }
    set name [dict get $reference new]
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}


# ----------------------------------------------------------------------
# Fill and incremental routing
# ----------------------------------------------------------------------

# Fill is taken out for the new cells and recorded, so that the fill that
# no new cell covers can be put back as it was after routing.
proc is_fill {inst} {
    set master [$inst getMaster]
    return [expr {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}
set fill_before {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend fill_before [list [$inst getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------

# A new register is the scan twin of the flop that synthesis chose, as
# every other register is after the scan swap. It is clocked from a kept
# register of the same block and clock until it is placed, and then from
# the nearest ungated leaf of that clock.
set scan_enable [$block findNet scan_en]
set new_registers {}
foreach register [dict get $patch new_registers] {
    set master_name [dict get $register master]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        error "no scan twin for $master_name"
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $master [layout_name [dict get $register name]]]
    [$inst findITerm QN] connect [odb::dbNet_create $block "${prefix}_register_[llength $new_registers]"]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect [pin_net [find_inst [dict get $register clock_peer]] CLK]
    lappend new_registers $inst
}

# ----------------------------------------------------------------------
# New logic cells
# ----------------------------------------------------------------------

set new_cells {}
foreach cell [dict get $patch new_cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [layout_name [dict get $cell name]]]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend new_cells $inst
}
foreach register [dict get $patch new_registers] inst $new_registers {
    [$inst findITerm D] connect [reference_net [dict get $register pins D]]
}

# Input ports meet logic only through a buffer, as the layout flow leaves
# them. A new load of a port moves onto the port's buffer, and a port that
# had none, because nothing read it before, gets one.
set port_buffers {}
set port_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net isSpecial]} {
        continue
    }
    set fresh {}
    set buffer NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $new_cells $inst] >= 0 || [lsearch -exact $new_registers $inst] >= 0} {
            lappend fresh $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$fresh eq {}} {
        continue
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $port_master "${prefix}_input_[llength $port_buffers]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [odb::dbNet_create $block "${prefix}_input_net_[llength $port_buffers]"]
        lappend port_buffers $buffer
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $fresh {
        $iterm disconnect
        $iterm connect $buffered
    }
}
set new_cells [concat $new_cells $port_buffers]

# ----------------------------------------------------------------------
# Changed pins and dead logic
# ----------------------------------------------------------------------

set old_nets {}
foreach change [dict get $patch changed_pins] {
    set iterm [[find_inst [dict get $change inst]] findITerm [dict get $change pin]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net [dict get $change net]]
}

# A net that nothing reads any more takes its driver with it, and so on
# upstream. Registers, macros, clock gates and ports end the sweep.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
proc outputs_of {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}
set removed_cells {}
set sweep [lmap net $old_nets {$net getName}]
while {$sweep ne {}} {
    set net   [$block findNet [lindex $sweep 0]]
    set sweep [lrange $sweep 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {$drivers ne {}} {
        set inst   [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set live 0
        foreach output [outputs_of $inst] {
            set other [$output getNet]
            if {$other ne "NULL" && $other ne $net && [has_loads $other]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }

        # A held cell, such as the unread half of a revision cell, stays
        # in place without a net
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            [lindex $drivers 0] disconnect
            $inst setDoNotTouch 1
        } else {
            foreach iterm [$inst getITerms] {
                set upstream [$iterm getNet]
                if {[$iterm isInputSignal] && $upstream ne "NULL" && ![$upstream isSpecial]} {
                    lappend sweep [$upstream getName]
                }
            }
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $new_cells] logic cells and [llength $new_registers] registers added,\
    [llength [dict get $patch changed_pins]] pins changed, [llength $removed_cells] cells removed"

# ----------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------

# Each new cell starts at the mean of its signal nets' centres, taken
# over the other cells and ports on each net, in a few passes so that
# cells joined only to new cells follow. Nets of more than 16 pins, such
# as the core reset, span the strip and are left out.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_centre {net inst added placed} {
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([lsearch -exact $added $neighbour] >= 0
                && ![dict exists $placed [$neighbour getName]])} {
            continue
        }
        lassign [cell_centre $neighbour] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$xs eq {}} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set added [concat $new_registers $new_cells]
set placed [dict create]
# A cell whose every net is wide, such as a decoder between two wide
# nets, is placed in a last pass by those nets
for {set pass 0} {$pass < 7} {incr pass} {
    set widest [expr {$pass < 6 ? 16 : 1000000}]
    foreach inst $added {
        if {$pass == 6 && [dict exists $placed [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SE SI CLK}
                    || [llength [$net getITerms]] + [llength [$net getBTerms]] > $widest} {
                continue
            }
            set centre [net_centre $net $inst $added $placed]
            if {$centre ne {}} {
                lappend xs [lindex $centre 0]
                lappend ys [lindex $centre 1]
            }
        }
        if {$xs eq {}} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# ----------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------

# Chain of each scan flop, traced back from the scan outputs
proc chain_of_flops {} {
    global scan_chains
    set block [ord::get_db_block]
    set chain_of [dict create]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        for {set depth 0} {$depth < 100000} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
                break
            }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set chain_of [$inst getName] $chain
                set net [[$inst findITerm SI] getNet]
            } else {
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    return $chain_of
}

# The new registers of each clock form one segment, in order of their
# place along the strip, which goes into a chain ahead of the scan flop
# whose link to its predecessor passes closest to the segment's ends.
# A link that is also a functional path, as between the stages of a
# synchronizer, is passed over, so that such a stage feeds only the next.
# Only one chain of each clock grows.
proc feeds {source inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return 0
        }
        if {[$driver getInst] eq $source} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set chain_of [chain_of_flops]
set flops_by_domain [scan_flops]
set segments [dict create]
foreach inst $new_registers {
    dict lappend segments [clock_port [[$inst findITerm CLK] getNet]] $inst
}
dict for {domain members} $segments {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [cell_centre $a] 0] - [lindex [cell_centre $b] 0]}}}} $members]
    lassign [cell_centre [lindex $members 0]] head_x head_y
    lassign [cell_centre [lindex $members end]] tail_x tail_y
    set best {}
    foreach entry [dict get $flops_by_domain $domain] {
        set flop [lindex $entry 0]
        if {[lsearch -exact $new_registers $flop] >= 0} {
            continue
        }
        set previous [driver_of [[$flop findITerm SI] getNet]]
        while {$previous ne "NULL" && ![string match *dbBTerm* $previous]
                && [regexp {^(BUF|INV|HB)} [[[$previous getInst] getMaster] getName]]} {
            set previous [driver_of [[[$previous getInst] findITerm A] getNet]]
        }
        if {$previous eq "NULL" || [string match *dbBTerm* $previous]} {
            continue
        }
        set previous [$previous getInst]
        if {[string match SDFH* [[$previous getMaster] getName]]
                && ([first_stage $previous $domain] || [feeds $previous $flop])} {
            continue
        }
        lassign [cell_centre $previous] previous_x previous_y
        lassign [cell_centre $flop] flop_x flop_y
        set distance [expr {abs($previous_x - $head_x) + abs($previous_y - $head_y)
                            + abs($flop_x - $tail_x) + abs($flop_y - $tail_y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $flop $distance]
        }
    }
    if {$best eq {}} {
        error "no chain for the new $domain registers"
    }
    set flop [lindex $best 0]
    set link [$flop findITerm SI]
    set net  [$link getNet]
    $link disconnect
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $link connect $net
    puts "ECO: [llength $members] $domain registers stitched into chain\
        [dict get $chain_of [$flop getName]] ahead of [$flop getName]"
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# A new register takes the nearest leaf net of its clock that no clock
# gate drives, since each new register is reset or loaded by its own
# enable at any edge.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match *dbBTerm* $driver]} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set leaf_ungated [dict create]
foreach inst $new_registers {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    lassign [cell_centre $inst] x y
    set best {}
    foreach entry [dict get $flops_by_domain $domain] {
        set flop [lindex $entry 0]
        if {[lsearch -exact $new_registers $flop] >= 0} {
            continue
        }
        lassign [cell_centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best ne {} && $distance >= [lindex $best 1]} {
            continue
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $leaf_ungated [$leaf getName]]} {
            dict set leaf_ungated [$leaf getName] [ungated $leaf]
        }
        if {[dict get $leaf_ungated [$leaf getName]]} {
            set best [list $leaf $distance]
        }
    }
    if {$best eq {}} {
        error "no ungated clock leaf for [$inst getName]"
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [lindex $best 0]
    puts "ECO: [$inst getName] clocked from [[lindex $best 0] getName]"
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

proc place_with_held {held} {
    foreach inst $held {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
proc unchanged_since {reference} {
    global block
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $reference $name]
                && [dict get $reference $name] eq [instance_state $inst]
                && [$inst getPlacementStatus] eq "PLACED"} {
            lappend unchanged $inst
        }
    }
    return $unchanged
}

eco_hook placement

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
place_with_held $held

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The new loads slow some kept drivers, so the design is repaired with
# the new cells in place. Repair also pads endpoints outside the change
# that lie near its margins, unless the steps of a later release hold
# them. Cells that repair adds or resizes are placed like the new ones,
# with every other cell held.
proc repair_setup_hold {} {
    global setup_margin hold_margin hold_cells dont_use
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $dont_use
}
eco_hook before_repair
repair_design -slew_margin $slew_margin
repair_setup_hold
eco_hook after_repair

place_with_held [unchanged_since $instances_before]

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Wires are taken off the nets whose pins changed since the reference
# state and the nets of cells that repair resized or moved. Every other
# wire stays.
proc route_changed {instances_ref nets_ref} {
    global block reports bottom top route_iterations seed rerouted
    set count 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $instances_ref $name] && [dict get $instances_ref $name] ne [instance_state $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $nets_ref $name] || [dict get $nets_ref $name] ne [net_pins $net])} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
    }
    puts "ECO: [dict size $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $route_iterations -or_seed $seed \
        -output_drc $reports/eco_drc.rpt -verbose 1
}
proc snapshot_instances {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [instance_state $inst]
    }
    return $state
}
proc snapshot_nets {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set state [$net getName] [net_pins $net]
        }
    }
    return $state
}
set rerouted [dict create]
route_changed $instances_before $nets_before

# A second round repairs what the routed wires show, with the wiring of
# the first round held like the rest.
set instances_routed [snapshot_instances]
set nets_routed [snapshot_nets]
hook_extract
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
eco_hook before_repair
repair_setup_hold
eco_hook after_repair
place_with_held [unchanged_since $instances_routed]
route_changed $instances_routed $nets_routed
check_antennas -report_file $reports/eco_antenna.rpt
hook_check_wiring

set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] ne [instance_state $inst]} {
        lappend changed_cells $inst
    }
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst]} {
        lappend boxes [$inst getBBox]
    }
}
set removed_fill {}
foreach entry $fill_before {
    lassign $entry name master_name x y orient status
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $boxes {
        if {[overlaps $box $x $y $x1 $y1]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend removed_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
filler_placement -prefix ${prefix}_FILL_ $fill_cells
global_connect
check_placement
drt::check_drc -output_file $reports/eco_check_drc.rpt

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

set record [open $reports/eco_changes.txt w]
foreach inst $new_registers {
    puts $record "added_register [$inst getName]"
}
foreach inst $new_cells {
    puts $record "added_cell [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] && [lsearch -exact $added $inst] < 0 && ![is_fill $inst]} {
        puts $record "added_repair [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach inst $changed_cells {
    lassign [dict get $instances_before [$inst getName]] master x y orient
    puts $record "changed_cell [$inst getName] $master [[$inst getMaster] getName]\
        [expr {$x != [lindex [$inst getLocation] 0] || $y != [lindex [$inst getLocation] 1]}]"
}
foreach name $removed_cells {
    puts $record "removed_cell $name"
}
foreach name $removed_fill {
    puts $record "removed_fill $name"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $record "rerouted $name"
}
eco_hook record
close $record

# Chain record in the layout flow's form, for the scan shift check
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            break
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set domain [clock_port [[$inst findITerm CLK] getNet]]
            set flops [linsert $flops 0 [list $inst 0 0 [first_stage $inst $domain]]]
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    dict set chains $chain $flops
}
chain_record $reports/scan_chains.txt $chains

write_db $results/6_eco.odb
write_def $results/6_final.def
write_verilog $results/cgp_final.v

hook_extract
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_setup.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}_*]] \
    -group_path_count 5 -fields {slew cap fanout} >> $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/eco_hold.rpt
