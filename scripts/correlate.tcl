# ----------------------------------------------------------------------
# correlate.tcl
# Layout session against sign-off on one routed layout
# ----------------------------------------------------------------------

# Inputs: CORRELATE_DEF (a final DEF), CORRELATE_SPEF_DIR (the sign-off
# run's parasitics folder), CORRELATE_PINS (load pins of named nets) and
# CORRELATE_OUT (the table)
source [file join [file dirname [info script]] .. flow open.tcl]
read_def $::env(CORRELATE_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
scan_enable_setup

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pins  $::env(CORRELATE_PINS)

# Routed length of a net by layer, in um
proc layer_lengths {net} {
    global dbu
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set code [$decoder next]] != 12} {
        switch -- $code {
            0 - 1 - 2 - 3 { set layer [[$decoder getLayer] getName]; set previous {} }
            4 - 5 {
                set point [$decoder getPoint]
                if {$previous ne ""} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0])
                                  + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr lengths $layer $step
                }
                set previous $point
            }
            6 - 7 { set layer [[$decoder getLayer] getName] }
        }
    }
    set result {}
    dict for {layer length} $lengths {
        lappend result "$layer [format %.1f [expr {double($length) / $dbu}]]"
    }
    return [join [lsort $result] ", "]
}

# Figures of one reading
proc reading {label} {
    global pins
    set row [list $label [format %.2f [sta::worst_slack -max]] [format %.2f [sta::worst_slack -min]]]
    foreach pin $pins {
        lappend row [format %.1f [sta::pin_property [get_pins $pin] slew_max]]
    }
    return $row
}

set rows {}
estimate_parasitics -placement
lappend rows [reading "placement estimate, one wire value"]
hook_setup
estimate_parasitics -placement
lappend rows [reading "placement estimate, extraction rules"]
hook_extract
lappend rows [reading "layout session extraction"]
read_spef -corner ss $::env(CORRELATE_SPEF_DIR)/SS.spef
read_spef -corner ff $::env(CORRELATE_SPEF_DIR)/FF.spef
lappend rows [reading "sign-off parasitics"]

set out [open $::env(CORRELATE_OUT) w]
puts $out "reading | setup ps | hold ps | [join [lmap pin $pins {set _ "slew $pin ps"}] { | }]"
foreach row $rows {
    puts $out [join $row " | "]
}
foreach pin $pins {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    puts $out "net of $pin: [$net getName], [layer_lengths $net]"
}
close $out
