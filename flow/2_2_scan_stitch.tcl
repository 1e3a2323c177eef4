# ----------------------------------------------------------------------
# 2_2_scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

set input_db 2_1_global_place
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates
# to the clock port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage samples a reset port or a flop of the
# other clock, through buffers and inverters at most.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match *dbBTerm* $driver]} {
            return [expr {[$driver getName] in {rst_n hresetn}}]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                   [first_stage $inst $domain]]
    switch -- $domain {
        clk     { lappend core_flops $entry }
        hclk    { lappend fabric_flops $entry }
        default { error "scan flop [$inst getName] is clocked from '$domain'" }
    }
}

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

# A chain must not end on a synchronizer's first stage: its last flop is
# swapped with the nearest earlier one that is not such a stage.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![lindex $chain $k 3]} {
            break
        }
    }
    if {$k < 0} {
        error "scan chain holds only synchronizer first stages"
    }
    if {$k != $last} {
        set end [lindex $chain $k]
        set chain [lreplace $chain $k $k]
        lappend chain $end
    }
    return $chain
}

set core_chains [expr {$scan_chains - 1}]
set sorted [lsort -real -index 1 $core_flops]
set total  [llength $sorted]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [safe_end [serpentine [lrange $sorted $first $last]]]
}
dict set chains $scan_hclk_chain [safe_end [serpentine $fabric_flops]]
set stages [llength [lsearch -all -index 3 [concat $core_flops $fabric_flops] 1]]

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

# The RTL ties scan_out low, through a buffer; the port leaves that net
# and the buffer and tie cell go if nothing else reads them.
proc free_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set record [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set port "scan_out\[$chain\]"
    free_output $port
    [$block findBTerm $port] connect $previous
    puts $record [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
        [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
puts $record "synchronizer first stages: $stages, none at a chain end"
close $record
puts [exec cat $reports/scan_chains.txt]

save_stage 2_2_scan_stitch
