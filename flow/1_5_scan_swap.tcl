# ----------------------------------------------------------------------
# 1_5_scan_swap.tcl
# Flip-flops replaced by their scan twins
# ----------------------------------------------------------------------

set input_db 1_4_power
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ASAP7's scan flops (SDFH) have QN only, so only the DFFHQN flops are
# swapped and every register keeps its polarity. Synthesis uses no other
# kind of flip-flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
set others  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && ![string match ICG* $master]} {
            lappend others "[$inst getName] ($master)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }

    # Same name, same nets: the old cell is removed before the new one is
    # made, since swapMaster refuses masters with other pins.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
    incr swapped
}
if {$others ne {}} {
    error "flip-flops without a scan twin: [lrange $others 0 9]"
}
puts "scan swap: $swapped flip-flops"

global_connect
save_stage 1_5_scan_swap
