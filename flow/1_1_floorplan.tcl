# ----------------------------------------------------------------------
# 1_1_floorplan.tcl
# Outline, rows and tracks from the synthesized area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file

# ----------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Core height is a whole number of 2.16 um steps (8 rows, 45 M4 tracks),
# so that macros flush with the north edge keep their pins on track.
set height_step 2.16
if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {round($core_height / $height_step) * $height_step}]
    set core_width  [expr {$core_area / $core_height}]
    set core_width  [expr {ceil($core_width / 0.432) * 0.432}]
}
set core_width  [format %.3f $core_width]
set core_height [format %.3f $core_height]
set die_width   [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height  [format %.3f [expr {$core_height + 2 * $core_margin}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/make_tracks.tcl

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $results/floorplan.txt w]
puts $record [format "%-22s %s" netlist $::env(NETLIST)]
puts $record [format "%-22s %d" cells $cell_count]
puts $record [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $record [format "%-22s %d" macros $macro_count]
puts $record [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $record [format "%-22s %.1f" target_utilization_pct [expr {100 * $utilization}]]
puts $record [format "%-22s %.1f" utilization_pct $used]
puts $record [format "%-22s %s x %s" core_um $core_width $core_height]
puts $record [format "%-22s %s x %s" die_um $die_width $die_height]
puts $record [format "%-22s %.2f" aspect [expr {$core_width / $core_height}]]
close $record
puts [exec cat $results/floorplan.txt]

save_stage 1_1_floorplan
