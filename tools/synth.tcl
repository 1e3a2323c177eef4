# ----------------------------------------------------------------------
# synth.tcl
# gatesyn script for the cgp block
# ----------------------------------------------------------------------

set kit      $::env(KIT_DIR)
set out      $::env(SYNTH_DIR)
set rtl      $::env(RTL_FILES)
set sdc      $::env(SDC_FILE)
set top      cgp

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT comes first: it sets the units and gives the flops and clock gates.
foreach vt {L SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120
                   AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120
                   SEQ_${vt}VT_SS_nldm_220123} {
        read_liberty $kit/lib/asap7sc7p5t_[subst $group].lib
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
    read_liberty $kit/lib/$macro.lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $kit/lef/fakeram_256x64.lef $kit/lef/fakeram7_256x34.lef]

# Only DFFHQN flops have a scan twin of the same polarity (SDFH, QN only).
# The rest are barred: fractional sizes and HB cells, scan cells and clock
# gates (the flow adds scan, the RTL instantiates its gates), flops with Q,
# falling-edge and asynchronous flops, and latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_rtl -top $top {*}$rtl

# Registers pair by name with the RTL for the sign-off check, and store
# the source value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated through cgp_clock_gate; an always-enabled
# one would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# A layout made from this RTL keeps each revision bit's net, so that the
# read logic takes it as a signal and a later release can move it to the
# other tie cell in metal. Without it a bit held at 0 is folded away.
if {[info exists ::env(SYNTH_KEEP_REVISION)]} {
    set_dont_touch [get_nets -hierarchical {*g_revision*u_cell*value}]
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -seed 1 -stages $out/stages

report_results                > $out/results.rpt
report_checks -path_count 20  > $out/timing.rpt
report_cell_usage -flat       > $out/cells.rpt
report_design_area            > $out/area.rpt
write_register_record -flat     $out/registers.tsv
write_netlist -flat             $out/cgp.v
