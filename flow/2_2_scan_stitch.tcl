# ----------------------------------------------------------------------
# 2_2_scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

set input_db 2_1_global_place
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Core flops are cut into vertical slices of equal count, one chain a
# slice, and each slice is walked in a serpentine of 5.4 um bands.
set band 5.4
proc serpentine {flops} {
    global band
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set flops  [scan_flops]
set chains [cut_chains [lsort -real -index 1 [dict get $flops clk]] [dict get $flops hclk] serpentine]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low through a buffer. The port leaves that net,
# and the buffer and tie cell go if nothing else reads them.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        remove_unloaded $net
    }
}

dict for {chain flops} $chains {
    set port "scan_out\[$chain\]"
    free_output $port
    stitch_chain [port_net "scan_in\[$chain\]"] $flops [$block findBTerm $port]
}
chain_record $reports/scan_chains.txt $chains

save_stage 2_2_scan_stitch
