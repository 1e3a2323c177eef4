# ----------------------------------------------------------------------
# read_slack.tcl
# Setup slack through the read logic of STATUS bit 1
# ----------------------------------------------------------------------

set input_db     6_eco
set clocks_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
hook_extract

# Input pins of the cells within three levels of the D pin of
# read_data[1], each with the worst setup slack of a path through it
set out   [open $::env(SLACK_REPORT) w]
set front [list [get_pins {u_regs.read_data[1]$_DFFE_PP_/D}]]
for {set level 1} {$level <= 3} {incr level} {
    set next {}
    foreach pin $front {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[string match "SDF*" [get_property $cell ref_name]]} {
            continue
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set path [lindex [find_timing_paths -through $input -path_delay max] 0]
            if {$path eq ""} {
                continue
            }
            puts $out [format "%d %s %s %.2f" $level [get_full_name $input] \
                [get_full_name [get_nets -of_objects $input]] [expr {[$path slack] * 1e12}]]
            lappend next $input
        }
    }
    set front $next
}
close $out

# Nets within four levels of the index register, each with the worst
# setup slack through its driver, for the choice of the index taps
set out   [open $::env(SLACK_REPORT) a]
set front [get_pins {u_regs.request_index[*]$_DFFE_PP_/QN}]
set seen  [dict create]
for {set level 0} {$level <= 4} {incr level} {
    set next {}
    foreach pin $front {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
        if {$path ne ""} {
            puts $out [format "net %s %s %.2f" $name $name [expr {[$path slack] * 1e12}]]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match "SDF*" [get_property $cell ref_name]]} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend next $output
            }
        }
    }
    set front $next
}
close $out
