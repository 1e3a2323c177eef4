# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout, one corner a session
# ----------------------------------------------------------------------

set input_db   6_eco
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

# Four threads, as the checks take, so that views can run beside a stage
set_thread_count 4

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set raw    $views/raw
file mkdir $views $raw

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The slow session extracts once, and every corner is timed on the SPEF
# that is handed over.
if {$corner eq "ss"} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $views/cgp.spef
}
read_spef $views/cgp.spef

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name cgp_$corner -cell_name $design $raw/cgp_$corner.lib

# ----------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------

if {$corner eq "ss"} {
    # The grid makes pins of the M9 straps only. The M8 straps join the
    # same pins here, in this session's copy of the database.
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        set pin [lindex [[$block findBTerm $supply] getBPins] 0]
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $raw/cgp.lef

    write_verilog $views/cgp.v

    # Each mode as sign-off reads it, with scan enable held by its case
    # analysis rather than left open as in the layout sessions
    set ::cgp_scan_free 0
    foreach sdc $::env(VIEW_MODE_SDCS) {
        set mode [string map {cgp_ {}} [file rootname [file tail $sdc]]]
        read_sdc -mode $mode $sdc
        write_sdc -mode $mode -map_hpins $views/cgp_$mode.sdc
    }
}
