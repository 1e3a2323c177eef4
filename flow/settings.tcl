# ----------------------------------------------------------------------
# settings.tcl
# Layout settings of the cgp block, by stage
# ----------------------------------------------------------------------

set design          cgp
set kit             $::env(KIT_DIR)
set results         $::env(FLOW_DIR)
set reports         $::env(FLOW_DIR)/reports
set sdc_file        $::env(SDC_FILE)
set threads         8
set seed            42

# The constraints leave scan_en open under this flag, so that shift
# paths get hold repair in the one functional session.
set ::cgp_scan_free 1

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set tech_lef        $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters   {fakeram_256x64 fakeram7_256x34}
set cell_groups     {INVBUF SIMPLE AO OA SEQ}
set corners         {ss ff}
set corner_tag      {ss SS ff FF}
set library_stamp   {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}

set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L
# Both flavors, since a gap between SLVT cells takes SLVT fill only
set fill_cells      {}
foreach vt {L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
        DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline fixed at RTL freeze from 62% of the frozen netlist's cell area
# and the macros; the utilization and aspect derive it again without it.
set utilization     0.62
set aspect          5.0
set frozen_core     {539.568 105.840}
set core_margin     2.16
set row_height      0.270
set site_width      0.054

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Table: 16 columns of two fakeram_256x64 along the north edge. Pairs of
# columns face each other across a pin channel, and back onto the next
# pair across a narrow gap.
set table_master    fakeram_256x64
set filter_master   fakeram7_256x34
set request_width   64.8
set pin_channel     7.56
set back_gap        1.08
set filter_channel  8.64
set macro_halo      1.08
# Cell density is capped where the band under the table opens to the
# east end. Wires from every column pass there, and global routing
# overflowed on M2 and M4 at the cells' density of 61% (R24).
set band_mouth         {330.0 2.16 430.0 23.808}
set band_mouth_density 50
# The two macros of a column are parted by four M4 tracks: abutted, the
# wires to the pins next to the seam broke M4 spacing to the other macro.
set stack_gap       0.192
set macro_track     0.048

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_spacing_tracks   2

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width      0.018
set m5_strap        {width 0.120 spacing 0.072 pitch 10.80 offset 2.70}
set m6_strap        {width 0.288 spacing 0.096 pitch 10.80 offset 2.70}
# M7 at the M6 pitch puts straps over every macro column, and M8 at half
# the M9 pitch, because the table's macro current climbs through them and the
# first sign-off read 3.3% and 3.6% of drop with half as many.
set m7_strap        {width 0.544 spacing 0.160 pitch 10.80 offset 5.40}
set m8_strap        {width 1.600 spacing 1.000 pitch 12.96 offset 6.48}
set m9_strap        {width 1.600 spacing 1.000 pitch 25.92 offset 6.48}
set macro_strap     {width 0.120 spacing 0.072 pitch 2.16 offset 0.54}
set tap_distance    25

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density   0.62
set scan_chains     16
set scan_hclk_chain 15

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# Times in ps, the unit of the cell libraries

set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root      BUFx12f_ASAP7_75t_L
set clock_layer     M5
set max_skew        30
set setup_margin    0
set hold_margin     10

# Repair stopped with setup still failing where more area would have
# closed it. Cell area is a quarter of the core here, so 1% of the
# period is priced at 10% of area.
set area_per_period 10

# Scan shift paths (QN to SI) need most of the hold cells. The HB delay
# cells, which the fractional-size pattern bars, give more delay per
# area, so hold repair alone may use them.
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Slew kept in hand by repair before routing. Estimates from the
# extraction rules read a 138 um net at 277 ps where its routed wire,
# mostly on M2, extracted at 361 ps (R21).
set slew_margin     20

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set power_layers    {M8 M9}
set route_adjust    {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.10 M7 0.15}

# Global routing keeps a smaller reserve on M2 and M4 than placement
# assumes. With the full reserve a few edges in the band under the table
# and at the east end stayed over, and detailed routing left no fault.
set global_route_adjust {M2 0.40 M4 0.20}
set route_congestion_rounds 100
# Global routing weighted by slack left one or two edges over under the
# table in every round; unweighted, the same placement ended with none,
# at the same slack (R25).
set route_critical_nets 0
set route_iterations 64

# ----------------------------------------------------------------------
# Grades
# ----------------------------------------------------------------------

# Router effort, and skew that the tree may spend on data paths (none)
set effort          normal
set useful_skew     {}

# A grade of the block names a file of its own settings, which may also
# define steps at the points that the stages offer.
proc grade_step {point} {}
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}
