# ----------------------------------------------------------------------
# scan.tcl
# Scan flop lookup, chain cutting and stitching
# ----------------------------------------------------------------------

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

# Entries {inst x y first_stage} by clock port, clk and hclk
proc scan_flops {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set flops [dict create clk {} hclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $flops $domain]} {
            error "scan flop [$inst getName] is clocked from '$domain'"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $domain [list $inst [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [first_stage $inst $domain]]
    }
    return $flops
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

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

# Core flops, in the order given, are cut into chains of equal count and
# the fabric flops make the hclk chain. An arrange command, if given,
# orders each chain before its end is checked.
proc cut_chains {core fabric {arrange {}}} {
    global scan_chains scan_hclk_chain
    set core_chains [expr {$scan_chains - 1}]
    set total  [llength $core]
    set chains [dict create]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last  [expr {($chain + 1) * $total / $core_chains - 1}]
        set flops [lrange $core $first $last]
        if {$arrange ne {}} {
            set flops [{*}$arrange $flops]
        }
        dict set chains $chain [safe_end $flops]
    }
    if {$arrange ne {}} {
        set fabric [{*}$arrange $fabric]
    }
    dict set chains $scan_hclk_chain [safe_end $fabric]
    return $chains
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Links SI of each flop to the net before it, from the head net on, and
# joins the tail pin (port or port buffer) to the last flop's output.
proc stitch_chain {head flops tail} {
    set block [ord::get_db_block]
    set previous $head
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail connect $previous
}

# Removes the driver of a net that nothing reads, and so on upstream,
# stopping at flops, gates, macros and input port buffers.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            return
        }
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
        if {$upstream ne "NULL" && [llength [$upstream getBTerms]] > 0} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc chain_record {file chains} {
    set record [open $file w]
    dict for {chain flops} $chains {
        puts $record [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
            [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
    }
    set stages 0
    foreach flops [dict values $chains] {
        incr stages [llength [lsearch -all -index 3 $flops 1]]
    }
    puts $record "synchronizer first stages: $stages, none at a chain end"
    close $record
    puts [exec cat $file]
}
