# ----------------------------------------------------------------------
# macro_clock.tcl
# Clock arrival at the macros and their gates
# ----------------------------------------------------------------------

set input_db     $::env(CLOCK_STAGE)
set clocks_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4
hook_extract

# Arrival of the clock at a pin, from the launch side of a path that
# starts there
proc clock_arrival {inst corner delay} {
    sta::redirect_string_begin
    report_checks -from [get_cells $inst] -path_delay $delay -corner $corner -format full -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay} $line -> value]} {
            return $value
        }
    }
    error "no clock network delay on a path from $inst at $corner"
}

set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report [format "%-52s %9s %9s" macro ss_late ff_early]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    puts $report [format "%-52s %9s %9s" $inst [clock_arrival $inst ss max] [clock_arrival $inst ff min]]
}
close $report
