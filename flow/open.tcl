# ----------------------------------------------------------------------
# open.tcl
# Reads libraries and the previous stage's database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $results $reports

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}

# Macros have a typical view only, so both corners read the same file.
# A view session loads its one corner alone.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    foreach vt {L SL} {
        foreach group $cell_groups {
            set stamp [dict get $library_stamp $group]
            read_liberty -corner $corner $kit/lib/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}.lib
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $kit/lib/$macro.lib
    }
}

# scan_en is open here only so that shift paths get hold repair. Its
# setup is a shift-mode check at 10 ns (functional mode holds it at 0),
# so at the functional period it is left out to keep repair off it.
proc scan_enable_setup {} {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------

# Steps that a router offers beyond OpenROAD's commands go through these
# procedures. PNR_HOOKS names the file under tools/ that replaces them.
proc hook_setup {} {}
proc hook_extract {} {
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
}
proc hook_check_wiring {} {}
proc hook_balance_clocks {} {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# From the clock tree on, port delays follow the built tree.
if {[info exists input_db]} {
    read_db $results/$input_db.odb
    if {[info exists clocks_built]} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc_file
    if {[info exists clocks_built]} {
        set_propagated_clock [all_clocks]
    }
    scan_enable_setup
}

source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
if {[info exists input_db]} {
    hook_setup
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
