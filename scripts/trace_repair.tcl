# ----------------------------------------------------------------------
# trace_repair.tcl
# Nets and hold paths of the ECO's repair cells
# ----------------------------------------------------------------------

set input_db     $::env(TRACE_DB)
set clocks_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4
hook_extract

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Stage record
# ----------------------------------------------------------------------

set added  [dict create]
set repair [dict create]
set record [open $::env(TRACE_RECORD)]
while {[gets $record line] >= 0} {
    lassign [split $line " "] kind name master
    switch $kind {
        added_register - added_cell { dict set added $name 1 }
        added_repair                { dict set repair $name $master }
    }
}
close $record
if {[dict size $repair] == 0} {
    error "no added_repair line in $::env(TRACE_RECORD)"
}

# ----------------------------------------------------------------------
# Endpoints of an earlier trace, on a database without the repair
# ----------------------------------------------------------------------

if {[info exists ::env(TRACE_ENDPOINTS)]} {
    set trace [open $::env(TRACE_ENDPOINTS)]
    set endpoints [dict create]
    gets $trace
    while {[gets $trace line] >= 0} {
        set endpoint [lindex [split $line "\t"] 7]
        if {$endpoint ne "-"} {
            dict set endpoints $endpoint 1
        }
    }
    close $trace
    set report [open $::env(TRACE_REPORT) w]
    puts $report "endpoint\thold_slack"
    foreach endpoint [dict keys $endpoints] {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
        set slack absent
        if {$pins ne ""} {
            set slack [format %.2f [get_property $pins slack_min]]
        }
        puts $report "$endpoint\t$slack"
    }
    close $report
    return
}

# ----------------------------------------------------------------------
# Net, loads and worst hold path of each repair cell
# ----------------------------------------------------------------------

proc signal_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return [lindex [$net getBTerms] 0]
}
proc is_repair {term} {
    global repair
    return [expr {$term ne "" && [string match *dbITerm* $term]
                  && [dict exists $repair [[$term getInst] getName]]}]
}
proc is_added {term} {
    global added
    return [expr {[string match *dbITerm* $term] && [dict exists $added [[$term getInst] getName]]}]
}
proc term_name {term} {
    if {$term eq ""} {
        return -
    }
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Loads below a chain of repair cells
proc loads_below {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_repair $iterm]} {
            lassign [signal_pins [$iterm getInst]] input output
            lappend loads {*}[loads_below [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

foreach name [dict keys $repair] {
    if {[$block findInst $name] eq "NULL"} {
        error "repair cell $name of the record is not in $input_db"
    }
}
set report [open $::env(TRACE_REPORT) w]
puts $report [join {cell master net driver loads added_loads startpoint endpoint hold_slack change} "\t"]
foreach name [lsort -dictionary [dict keys $repair]] {
    set inst [$block findInst $name]
    lassign [signal_pins $inst] input output

    # The net that repair cut, above any repair cells in series
    set net [$input getNet]
    set driver [driver_of $net]
    while {[is_repair $driver]} {
        lassign [signal_pins [$driver getInst]] upper_input upper_output
        set net [$upper_input getNet]
        set driver [driver_of $net]
    }

    set loads [loads_below [$output getNet]]
    set added_loads [llength [lmap load $loads {expr {[is_added $load] ? 1 : [continue]}}]]

    # A path of the change starts, ends or passes at an added cell.
    set change [expr {[is_added $driver] || $added_loads > 0}]
    set startpoint -
    set endpoint -
    set slack -
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/[[$output getMTerm] getName]]] 0]
    if {$path ne ""} {
        set startpoint [get_full_name [get_property $path startpoint]]
        set endpoint   [get_full_name [get_property $path endpoint]]
        set slack      [format %.2f [get_property $path slack]]
        foreach point [get_property $path points] {
            set cell [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
            if {$cell ne "" && $cell ne "NULL" && [dict exists $added [$cell getName]]} {
                set change 1
            }
        }
    }
    puts $report [join [list $name [dict get $repair $name] [$net getName] [term_name $driver] \
        [llength $loads] $added_loads $startpoint $endpoint $slack [expr {$change ? "yes" : "no"}]] "\t"]
}
close $report
