# ----------------------------------------------------------------------
# pnr_hooks.tcl
# laypnr steps beyond OpenROAD's commands
# ----------------------------------------------------------------------

# flow/open.tcl defines each hook with OpenROAD's commands alone and
# sources this file after, so that laypnr's own commands replace them.
# The stage scripts share settings as globals, read here through '::'.

# Design settings, after the database is read
proc hook_setup {} {
    set_opt_config -area_per_period $::area_per_period
    if {$::effort ne "normal"} {
        set_effort $::effort
    }

    # Estimates then foretell the extraction. With the platform's one
    # signal wire value they read a 138 um net at 170 ps of slew where
    # extraction reads 361 ps, so repair left the net alone.
    set_extraction_rules_file $::kit/rcx_patterns.rules
}

# Parasitics of the routed wires, handed to the timer
proc hook_extract {} {
    extract_parasitics -for_timing -ext_model_file $::kit/rcx_patterns.rules
}

# Opens, dead ends and rings of the routed metal
proc hook_check_wiring {} {
    check_wiring
}

# Even out the clock tree after its buffers were moved by hand
proc hook_balance_clocks {} {
    if {$::useful_skew eq {}} {
        repair_clock_tree
    } else {
        repair_clock_tree -useful_skew $::useful_skew
    }
}
