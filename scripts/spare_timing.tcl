# ----------------------------------------------------------------------
# spare_timing.tcl
# Timing around the spare cells and revision bits
# ----------------------------------------------------------------------

set input_db     $::env(TIMING_DB)
set clocks_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
set_thread_count 4
hook_extract

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Stage budget and its double, from doc/spares.rst section 4.1
set stage_budget 28.4

# A constant pin or an open path reads as INF.
proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
proc percentile {sorted share} {
    return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}
proc pattern_of {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc listed {items} {
    return [expr {$items eq {} ? "none" : "[llength $items] ([join $items {, }])"}]
}

set report [open $::env(TIMING_REPORT) w]
puts $report "Spare and revision timing of $results/$input_db.odb"
puts $report [format "Setup WNS (ps): ss %.2f, ff %.2f" [worst_slack -max -corner ss] [worst_slack -max -corner ff]]
puts $report "Arrivals, slews and setup slacks below are the late values, the worst of both corners (ss)."

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Each register keeps its clock, the rising clock arrival at CLK, the
# worst setup slack at its outputs (that of the paths it starts), its
# centre in um and its cell.
set registers [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*" *] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clock     [lindex [lmap item [get_property $clock_pin clocks] {get_name $item}] 0]
    set slack INF
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set value [get_property $output slack_max]
        if {[timed $value] && (![timed $slack] || $value < $slack)} {
            set slack $value
        }
    }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    dict set registers [get_full_name $cell] [list $clock [get_property $clock_pin arrival_max_rise] $slack \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $cell]
}

if {[info exists ::env(TIMING_REGISTERS)]} {
    set table [open $::env(TIMING_REGISTERS) w]
    puts $table "register\tclock\tarrival\tslack"
    dict for {name entry} $registers {
        puts $table [join [list $name {*}[lrange $entry 0 2]] "\t"]
    }
    close $table
}

# Table of the same kind from the other release
set base [dict create]
if {[info exists ::env(TIMING_BASE)]} {
    set table [open $::env(TIMING_BASE)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line "\t"] name clock arrival slack
        dict set base $name [list $arrival $slack]
    }
    close $table
}

# ----------------------------------------------------------------------
# Setup slack at control endpoints
# ----------------------------------------------------------------------

set units {
    u_regs      {^u_regs\.}
    u_table     {^u_table\.(result_|stage3)}
    u_burst     {^u_burst\.}
    u_arbiter   {^u_arbiter\.}
    u_collector {^u_collector\.}
    u_stack     {^gen_thread\[\d+\]\.u_stack\.(pointer|count|checkpoint_valid|fe_known)}
    u_context   {^u_context\.}
}
set slacks [dict create]
set constant [dict create]
dict for {name entry} $registers {
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            set value [get_property [get_pins -of_objects [lindex $entry 5] -filter "lib_pin_name == D"] slack_max]
            if {[timed $value]} {
                dict lappend slacks $unit $value
                dict lappend slacks all $value
            } else {
                dict incr constant $unit
                dict incr constant all
            }
            break
        }
    }
}

puts $report "\n1. Setup slack at the D pins of control registers (ps)\n"
puts $report [format "%-12s %9s %8s %8s %8s %8s %8s %9s %9s" unit endpoints untimed p1 p5 p10 p50 \
    ">[format %.1f $stage_budget]" ">[format %.1f [expr {2 * $stage_budget}]]"]
foreach unit [list {*}[dict keys $units] all] {
    set sorted [lsort -real [dict get $slacks $unit]]
    set count  [llength $sorted]
    set one    [llength [lmap value $sorted {expr {$value > $stage_budget ? 1 : [continue]}}]]
    set two    [llength [lmap value $sorted {expr {$value > 2 * $stage_budget ? 1 : [continue]}}]]
    puts $report [format "%-12s %9d %8d %8.1f %8.1f %8.1f %8.1f %8.1f%% %8.1f%%" $unit $count \
        [expr {[dict exists $constant $unit] ? [dict get $constant $unit] : 0}] \
        [percentile $sorted 0.01] [percentile $sorted 0.05] [percentile $sorted 0.10] [percentile $sorted 0.50] \
        [expr {100.0 * $one / $count}] [expr {100.0 * $two / $count}]]
}
puts $report "Untimed endpoints, with no timed path to D (a tied D), are left out of the figures."

# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

# Figures flagged in the summaries (ps)
set shift_limit 10
set slew_limit  60

set spares [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ SDFH*" spare_*] {get_full_name $cell}]]

puts $report "\n2, 3. Spare flops (ps)\n"
puts $report "latency: rising clock arrival at the spare's CLK, slew: at that pin"
puts $report "skew: largest |arrival difference| to the 20 nearest registers of the spare's clock"
puts $report "outside: how far the spare's arrival lies outside the range of those 20 arrivals"
puts $report "predecessor: the flop whose QN drives the spare's SI, through buffers and inverters"
puts $report "hop: Manhattan distance from the predecessor to the spare (um)"
puts $report "base, slack: worst setup slack of the paths that the predecessor starts, in the base table and here"
puts $report "chain: worst setup slack of the paths that the spare starts (its shift path)\n"
puts $report [format "%-18s %-20s %8s %6s %6s %7s %6s  %-56s %6s %8s %8s %7s" spare leaf_net latency slew skew \
    outside chain predecessor hop base slack change]

set leaves [dict create]
set losses {}
set flagged_slew {}
set flagged_skew {}
set flagged_outside {}
set worst_latency {0 -}
foreach spare $spares {
    lassign [dict get $registers $spare] clock arrival own_slack x y cell
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    set slew [get_property $clock_pin slew_max]
    dict lappend leaves $leaf $spare

    # Nearest registers of the same clock, other spares left out
    set distances {}
    dict for {name entry} $registers {
        if {[lindex $entry 0] eq $clock && ![string match spare_* $name]} {
            lappend distances [list [expr {abs([lindex $entry 3] - $x) + abs([lindex $entry 4] - $y)}] [lindex $entry 1]]
        }
    }
    set nearest [lmap item [lrange [lsort -real -index 0 $distances] 0 19] {lindex $item 1}]
    set low  [tcl::mathfunc::min {*}$nearest]
    set high [tcl::mathfunc::max {*}$nearest]
    set skew [expr {max($arrival - $low, $high - $arrival)}]
    set outside [expr {max(0.0, $arrival - $high, $low - $arrival)}]

    # Chain predecessor
    set driver [driver_of [[[sta::sta_to_db_inst $cell] findITerm SI] getNet]]
    while {$driver ne "NULL" && ![string match *dbBTerm* $driver]
            && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set predecessor -
    set slack -
    set base_slack -
    set change -
    set hop -
    if {[string match *dbBTerm* $driver]} {
        set predecessor [$driver getName]
    } elseif {$driver ne "NULL"} {
        set predecessor [string map {\\[ [ \\] ]} [[$driver getInst] getName]]
        lassign [dict get $registers $predecessor] - - slack other_x other_y
        set slack [format %.2f $slack]
        set hop [format %.1f [expr {abs($other_x - $x) + abs($other_y - $y)}]]
        if {[dict exists $base $predecessor]} {
            set base_slack [format %.2f [lindex [dict get $base $predecessor] 1]]
            set change [format %.2f [expr {$slack - $base_slack}]]
            lappend losses [list $change $predecessor $slack $spare]
        }
    }

    if {$slew > $slew_limit} {
        lappend flagged_slew [format "%s %.2f" $spare $slew]
    }
    if {$skew > $shift_limit} {
        lappend flagged_skew $spare
    }
    if {$outside > $shift_limit} {
        lappend flagged_outside [format "%s %.2f" $spare $outside]
    }
    if {$arrival > [lindex $worst_latency 0]} {
        set worst_latency [list $arrival $spare]
    }
    puts $report [format "%-18s %-20s %8.2f %6.2f %6.2f %7.2f %6.0f  %-56s %6s %8s %8s %7s" $spare $leaf $arrival \
        $slew $skew $outside $own_slack $predecessor $hop $base_slack $slack $change]
}

# Existing flops on each leaf that took a spare
set rows {}
dict for {leaf members} $leaves {
    set flops 0
    set largest {0 -}
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match spare_* $name] || ![dict exists $registers $name] || ![dict exists $base $name]} {
            continue
        }
        incr flops
        set delta [expr {[lindex [dict get $registers $name] 1] - [lindex [dict get $base $name] 0]}]
        if {abs($delta) >= abs([lindex $largest 0])} {
            set largest [list $delta $name]
        }
    }
    lappend rows [list [expr {abs([lindex $largest 0])}] $leaf [llength $members] $flops {*}$largest]
}
puts $report "\nClock leaves with spares: change of clock arrival at the existing flops, here less base (ps)\n"
puts $report [format "%-20s %6s %6s %8s  %s" leaf_net spares flops change flop]
set flagged_leaves {}
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row size leaf count flops change flop
    puts $report [format "%-20s %6d %6d %8.2f  %s" $leaf $count $flops $change $flop]
    if {$size > $shift_limit} {
        lappend flagged_leaves [format "%s %.2f" $leaf $change]
    }
}

puts $report "\nSpare flops: [llength $spares] on [dict size $leaves] leaves"
puts $report [format "Largest latency: %.2f (%s)" {*}$worst_latency]
puts $report "CLK slew above $slew_limit ps: [listed $flagged_slew]"
puts $report "Skew above $shift_limit ps: [listed $flagged_skew]"
puts $report "Outside the neighbours' range by more than $shift_limit ps: [listed $flagged_outside]"
puts $report "Leaves whose existing flops moved more than $shift_limit ps: [listed $flagged_leaves]"
if {$losses ne {}} {
    set losses [lsort -real -index 0 $losses]
    puts $report [format "Largest slack loss of a predecessor: %.2f (%s, now %.2f, ahead of %s)" {*}[lindex $losses 0]]
    set failing [lmap item $losses {expr {[lindex $item 2] < 0 ? [lindex $item 1] : [continue]}}]
    puts $report "Predecessors below 0 ps: [listed $failing]"
}

# Every register that both databases have
if {[dict size $base] > 0} {
    set largest {0 -}
    dict for {name entry} $registers {
        if {[dict exists $base $name]} {
            set delta [expr {[lindex $entry 1] - [lindex [dict get $base $name] 0]}]
            if {abs($delta) > abs([lindex $largest 0])} {
                set largest [list $delta $name]
            }
        }
    }
    puts $report [format "Largest change of clock arrival at any existing register: %.2f (%s)" {*}$largest]
}

# ----------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------

sta::redirect_string_begin
report_disabled_edges
set disabled [split [sta::redirect_string_end] "\n"]

puts $report "\n4. Revision bits\n"
for {set bit 0} {$bit < 8} {incr bit} {
    set tie -
    foreach cell [get_cells -quiet [pattern_of "u_regs.g_revision\[$bit\].u_cell.u_*"]] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_nets -quiet -of_objects $output] ne ""} {
            set tie $cell
            break
        }
    }
    if {$tie eq "-"} {
        puts $report "bit $bit: no revision cell with a connected output"
        continue
    }
    set net   [get_nets -of_objects $output]
    set value [sta::pin_sim_logic_value $output]
    puts $report "bit $bit: [get_full_name $tie] drives [get_full_name $net] at $value"
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay]
        if {$paths eq ""} {
            puts $report "  $delay paths through the net: none"
        } else {
            set path [lindex $paths 0]
            puts $report [format "  %s paths through the net: %s, slack %.2f" $delay \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }

    # Cells that the constant reaches, up to the first whose output moves
    set cone [dict create]
    set nets [list $net]
    while {$nets ne {}} {
        set nets [lassign $nets current]
        foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $cone $name] || [dict exists $registers $name]} {
                continue
            }
            dict set cone $name $cell
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                    lappend nets [get_nets -of_objects $pin]
                }
            }
        }
    }
    puts $report "  cells reached by the constant: [lsort [dict keys $cone]]"

    # Inputs that still switch, with no timed path left to the output
    set arcs [dict create]
    set count 0
    foreach line $disabled {
        if {[regexp {^(\S+) (\S+) (\S+)} $line -> cell from to]
                && [dict exists $cone $cell] && [string match *constant* $line]} {
            dict set arcs $cell/$from $cell/$to
            incr count
        }
    }
    puts $report "  arcs off by constant on these cells: $count"
    set untimed 0
    dict for {from to} $arcs {
        set from_pin [get_pins [pattern_of $from]]
        if {[sta::pin_sim_logic_value $from_pin] in {0 1}
                || [find_timing_paths -through $from_pin -through [get_pins [pattern_of $to]] -path_delay max] ne ""} {
            continue
        }
        set net [get_nets -of_objects $from_pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        puts $report [format "  untimed input %s, net %s, worst slack at its driver %s" $from [get_full_name $net] \
            [expr {$driver eq "" ? "-" : [format %.2f [get_property $driver slack_max]]}]]
        incr untimed
    }
    if {$untimed == 0} {
        puts $report "  untimed inputs: none"
    }
    set endpoint [get_pins -quiet [pattern_of "u_regs.read_data\[$bit\]*/D"]]
    if {$endpoint ne ""} {
        puts $report [format "  %s setup slack %.2f" [get_full_name $endpoint] [get_property $endpoint slack_max]]
    }
}

# ----------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [split [sta::redirect_string_end] "\n"]

puts $report "\n5. Spare tie nets\n"
puts $report "cap: total capacitance, the larger of the two corners"
puts $report "limits: the checks for which some pin of the net has a limit\n"
puts $report [format "%-16s %6s %10s %9s  %-24s %s" net fanout cap_fF slew_ps limits violations]
set fanouts {}
set caps {}
set slews {}
set failures 0
foreach net [lsort [lmap item [get_nets -quiet spare_*_tie] {get_full_name $item}]] {
    set pins  [get_pins -of_objects [get_nets $net]]
    set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    set names [lmap pin $pins {get_full_name $pin}]
    set slew  [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set cap   [get_property [get_nets $net] capacitance]

    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -net $net
    set text [sta::redirect_string_end]
    set limits [lmap check {slew capacitance fanout} {expr {[string match "*max $check*" $text] ? $check : [continue]}}]
    set failed [lmap line $violators {expr {[regexp {^(\S+)} $line -> pin] && $pin in $names ? $pin : [continue]}}]

    lappend fanouts $loads
    lappend caps $cap
    lappend slews $slew
    incr failures [llength $failed]
    puts $report [format "%-16s %6d %10.2f %9.2f  %-24s %s" $net $loads $cap $slew [join $limits ,] \
        [expr {$failed eq {} ? "none" : $failed}]]
}
if {$caps ne {}} {
    puts $report [format "\nTie nets: %d, fanout %d to %d, capacitance %.2f to %.2f fF, slew up to %.2f ps, violations %d" \
        [llength $caps] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
        [tcl::mathfunc::min {*}$caps] [tcl::mathfunc::max {*}$caps] [tcl::mathfunc::max {*}$slews] $failures]
}
close $report
