# ----------------------------------------------------------------------
# 7_checks.tcl
# Constraint, placement, grid and wiring checks of the final block
# ----------------------------------------------------------------------

set input_db     6_eco
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

set out [open $reports/7_checks.rpt w]

# Constraints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
with_output_to_variable loops         { check_setup -verbose -loops }
with_output_to_variable clocks        { check_setup -verbose -generated_clocks -no_clock }

# Unread inputs are listed by the timer but are no endpoints, and the first
# stages of the reset synchronizers are bound by set_max_delay alone.
set endpoints {}
foreach name [regexp -all -inline -line {^\s+\S+} $unconstrained] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} continue
    if {[regexp {^u_(core|fabric)_reset\.first} $name]} continue
    lappend endpoints $name
}
puts "unconstrained endpoints: $endpoints"
puts $out "check_setup_unconstrained [llength $endpoints]"
puts $out "check_setup_loops [llength [regexp -all -inline -line {^\s+\S+} $loops]]"
puts $out "check_setup_clocks [llength [regexp -all -inline -line {^\s+\S+} $clocks]]"

# Macros
set illegal 0
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
    }
}
puts $out "illegal_macros $illegal"
with_output_to_variable placement { catch {check_placement -verbose} }
puts $out "placement_errors [regexp -all {DPL-[0-9]+} $placement]"

# Supplies
set open_supplies 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        incr open_supplies
    }
}
puts $out "unconnected_supplies $open_supplies"

# Wiring
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $out "unrouted_nets $unrouted"

# Slack at each corner
hook_extract
foreach corner $corners {
    puts $out "setup_slack_$corner [format %.2f [worst_slack -max -corner $corner]]"
    puts $out "hold_slack_$corner [format %.2f [worst_slack -min -corner $corner]]"
}
close $out
