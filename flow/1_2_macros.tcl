# ----------------------------------------------------------------------
# 1_2_macros.tcl
# Table and filter macros placed by query
# ----------------------------------------------------------------------

set input_db 1_1_floorplan
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc macro_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# ----------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------

set table  [dict create]
set filter [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $table_master} {
        if {![regexp {bank\D*(\d+)\D.*way\D*(\d+)\D.*(low|high)} $name -> bank way half]} {
            error "table macro $name has no bank, way and half in its name"
        }
        dict set table "$way $bank $half" $inst
    } elseif {$master eq $filter_master} {
        if {![regexp {macro\D*?(\d+)} $name -> number]
                && ![regexp {(\d+)\D*$} $name -> number]} {
            error "filter macro $name has no number in its name"
        }
        dict set filter $number $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "unexpected macro $name of $master"
    }
}
if {[dict size $table] != 32 || [dict size $filter] != 4} {
    error "found [dict size $table] table and [dict size $filter] filter macros, expected 32 and 4"
}

# ----------------------------------------------------------------------
# Table along the north edge
# ----------------------------------------------------------------------

# Column c holds bank-way (way c/4, bank c%4), low half on top. Even
# columns are mirrored (MY) so that their pins face the next column.
lassign [macro_size $table_master] table_width table_height
set column_x [expr {$core_left + $request_width}]
set low_y    [expr {$core_top - $table_height}]
set high_y   [expr {$core_top - 2 * $table_height - $stack_gap}]
set placed   {}
for {set column 0} {$column < 16} {incr column} {
    set way  [expr {$column / 4}]
    set bank [expr {$column % 4}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    set x [snap $column_x $macro_track]
    foreach half {low high} y [list $low_y $high_y] {
        set inst [dict get $table "$way $bank $half"]
        place_macro -macro_name [$inst getName] -location [list $x [snap $y $macro_track]] \
            -orientation $orientation -exact
        lappend placed $inst
    }
    set gap [expr {$column % 2 == 0 ? $pin_channel : $back_gap}]
    set column_x [expr {$x + $table_width + $gap}]
}
set table_right [expr {$column_x - $back_gap}]
if {$table_right > $core_right - 20.0} {
    error [format "table ends at %.1f um, too close to the core edge at %.1f um" $table_right $core_right]
}

# ----------------------------------------------------------------------
# Filter at the request end
# ----------------------------------------------------------------------

# Two columns just west of the table, mirrored to share a channel:
# macros 0 and 1 in the west column, 2 and 3 in the east one.
lassign [macro_size $filter_master] filter_width filter_height
set east_x [expr {$core_left + $request_width - $pin_channel - $filter_width}]
set west_x [expr {$east_x - $filter_channel - $filter_width}]
foreach number {0 1 2 3} {
    set inst [dict get $filter $number]
    set x [expr {$number < 2 ? $west_x : $east_x}]
    set y [expr {$number % 2 == 0 ? $core_top - $filter_height : $core_top - 2 * $filter_height - $stack_gap}]
    set orientation [expr {$number < 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [snap $x $macro_track] [snap $y $macro_track]] \
        -orientation $orientation -exact
    lappend placed $inst
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# The halo around each macro is kept free by cutting the rows there (tap
# stage). The channels between facing columns carry the macro pins'
# wires, so they get soft blockages: global placement leaves them empty
# and only buffers that legalization or repair needs land there.
foreach inst $placed {
    $inst setPlacementStatus FIRM
}
foreach inst $placed {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {[[$inst getMaster] getName] eq $filter_master ? $filter_channel : $pin_channel}]
    set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu + $width - $macro_halo}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

create_blockage -region $band_mouth -max_density $band_mouth_density

# A record of where each macro went
set record [open $reports/macros.txt w]
foreach inst $placed {
    set box [$inst getBBox]
    puts $record [format "%-50s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $record

save_stage 1_2_macros
