# ----------------------------------------------------------------------
# path_classes.tcl
# Worst setup path of each path class at the slow corner
# ----------------------------------------------------------------------

set input_db $::env(CLASS_STAGE)
if {![string match {[12]_*} $input_db]} {
    set clocks_built 1
}
source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4

if {[string match 4_* $input_db] || [string match 5_* $input_db] || [string match 6_* $input_db]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Class, start pins, end pins. An empty list leaves that side open.
proc macro_pins {master pin} {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    get_pins -quiet -of_objects $cells -filter "name =~ $pin"
}
set classes [list \
    {table read to bank mux and tag compare} [list [macro_pins fakeram_256x64 clk] {}] \
    {filter read to arbitration}             [list [macro_pins fakeram7_256x34 clk] {}] \
    {address wire to the table}              [list {} [macro_pins fakeram_256x64 addr_in*]] \
    {address wire to the filter}             [list {} [macro_pins fakeram7_256x34 addr_in*]] \
    {l2_done decode and slot search}         [list [get_ports {l2_done_valid l2_done_tag*}] {}] \
    {event port}                             [list [get_ports {ev_*}] {}] \
    {miss port}                              [list [get_ports {miss_*}] {}] \
    {L2 outputs}                             [list {} [get_ports {l2_valid l2_addr* l2_thread* l2_prefetch l2_tag*}]] \
    {stacks}                                 [list {} [get_pins -quiet {gen_thread*.u_stack.*/D}]] \
    {miss to collector}                      [list [get_pins -quiet {u_miss_in.*/CLK}] [get_pins -quiet {u_collector.*/D}]] \
    {register block}                         [list {} [get_pins -quiet {u_regs.*/D}]] \
    {all}                                    [list {} {}]]

sta::redirect_file_begin $::env(CLASS_REPORT)
puts [format "%-40s %9s  %s" class slack "start -> end"]
foreach {name ends} $classes {
    lassign $ends from to
    set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
    if {$from ne {}} { lappend arguments -from $from }
    if {$to ne {}}   { lappend arguments -to $to }
    set paths [find_timing_paths {*}$arguments]
    if {[llength $paths] == 0} {
        puts [format "%-40s %9s" $name "no path"]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "%-40s %9.1f  %s -> %s" $name $slack $start $end]
}
sta::redirect_file_end
