# ----------------------------------------------------------------------
# macro_clock.tcl
# Clock arrival and hold at the macros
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

# Worst hold slack at FF on the paths into a macro's pins
proc hold_in {inst} {
    sta::redirect_string_begin
    report_checks -to [get_pins $inst/*] -path_delay min -corner ff -format end -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {\s([-\d.]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> value]} {
            return $value
        }
    }
    error "no hold path into $inst at ff"
}

set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report [format "%-52s %9s %9s %11s" macro ss_late ff_early ff_hold_in]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    puts $report [format "%-52s %9s %9s %11s" $inst [clock_arrival $inst ss max] [clock_arrival $inst ff min] \
        [hold_in $inst]]
}

# Clock-gating setup at SS of each macro clock gate, on its enable pin
proc gate_setup {inst} {
    sta::redirect_string_begin
    report_checks -to [get_pins $inst/ENA] -path_delay max -corner ss -format end -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {\s([-\d.]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> value]} {
            return $value
        }
    }
    error "no setup path to $inst/ENA at ss"
}

puts $report ""
puts $report [format "%-52s %11s" "macro clock gate" ss_setup]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match *u_macro_gate.u_cell [$inst getName]] ? [$inst getName] : [continue]}}]] {
    puts $report [format "%-52s %11s" $inst [gate_setup $inst]]
}
close $report
