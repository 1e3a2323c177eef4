# ----------------------------------------------------------------------
# 1_3_pins.tcl
# Ports placed on their interface's edge
# ----------------------------------------------------------------------

set input_db 1_2_macros
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle     [expr {$die_width / 2}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {$names eq {}} {
        error "no port matches $patterns"
    }
    return $names
}

proc span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# ----------------------------------------------------------------------
# Regions by interface
# ----------------------------------------------------------------------

# Miss input above the arbiter at the west end of the north edge, west of
# the filter macros.
set_io_pin_constraint -region [span top 4.0 [expr {$request_width - 30.0}]] \
    -pin_names [ports {miss_*}]

# L2 request port on the west short edge
set_io_pin_constraint -region [span left 4.0 [expr {$die_height - 4.0}]] \
    -pin_names [ports {l2_*}]

# Event port under the context end, at the east of the south edge, clear
# of the clock and reset pins at the middle.
set_io_pin_constraint -region [span bottom [expr {$die_width - 150.0}] [expr {$die_width - 4.0}]] \
    -pin_names [ports {ev_*}]

# AHB-Lite, its clock and reset, and scan on the east short edge
set_io_pin_constraint -region [span right 4.0 [expr {$die_height - 4.0}]] \
    -pin_names [ports {h* scan_*}]

# Core clock and reset at the middle of the south edge
set_io_pin_constraint -region [span bottom [expr {$middle - 4.0}] [expr {$middle + 4.0}]] \
    -pin_names [ports {clk rst_n}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance 4.0
grade_step after_pins

save_stage 1_3_pins
