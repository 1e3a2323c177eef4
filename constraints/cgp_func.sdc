# ----------------------------------------------------------------------
# cgp_func.sdc
# Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set clk_period  869.565
set hclk_period 2000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable held off in functional mode. The layout flow sets
# cgp_scan_free to leave it open, so that shift paths get hold repair.
if {![info exists ::cgp_scan_free] || !$::cgp_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports {l2_valid l2_addr* l2_thread* l2_prefetch l2_tag*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical timing view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Event port, branch unit on the south edge
# ----------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set event_inputs [get_ports {ev_valid ev_kind* ev_thread* ev_pc* ev_target* ev_ckpt_save ev_ckpt_id*}]
set_input_delay  {*}$core_edge -max 390 $event_inputs
set_input_delay  {*}$core_edge -min 0   $event_inputs
set_output_delay {*}$core_edge -max 390 [get_ports ev_ready]
set_output_delay {*}$core_edge -min 0   [get_ports ev_ready]

# ----------------------------------------------------------------------
# Miss port, instruction cache on the north edge
# ----------------------------------------------------------------------

set miss_inputs [get_ports {miss_valid miss_thread* miss_addr*}]
set_input_delay  {*}$core_edge -max 350 $miss_inputs
set_input_delay  {*}$core_edge -min 0   $miss_inputs
set_output_delay {*}$core_edge -max 350 [get_ports miss_ready]
set_output_delay {*}$core_edge -min 0   [get_ports miss_ready]

# ----------------------------------------------------------------------
# L2 request port, west edge
# ----------------------------------------------------------------------

set l2_inputs  [get_ports {l2_ready l2_done_valid l2_done_tag*}]
set l2_outputs [get_ports {l2_valid l2_addr* l2_thread* l2_prefetch l2_tag*}]
set_input_delay  {*}$core_edge -max 435 $l2_inputs
set_input_delay  {*}$core_edge -min 0   $l2_inputs
set_output_delay {*}$core_edge -max 435 $l2_outputs
set_output_delay {*}$core_edge -min 0   $l2_outputs

# ----------------------------------------------------------------------
# AHB-Lite port, east edge
# ----------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric_edge -max 800 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0   $ahb_inputs
set_output_delay {*}$fabric_edge -max 800 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0   $ahb_outputs

# ----------------------------------------------------------------------
# Scan ports, 40% of the period of their chain's clock
# ----------------------------------------------------------------------

set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge   -max [expr {0.4 * $clk_period}]  $core_scan_in
set_input_delay  {*}$core_edge   -min 0                           $core_scan_in
set_output_delay {*}$core_edge   -max [expr {0.4 * $clk_period}]  $core_scan_out
set_output_delay {*}$core_edge   -min 0                           $core_scan_out
set_input_delay  {*}$fabric_edge -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_edge -min 0                           [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0                           [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------
# Resets and clock-domain crossings
# ----------------------------------------------------------------------

# Both resets are asynchronous at their pins and enter two-flop reset
# synchronizers, so only a bound of one core period is kept on them.
set_max_delay 869 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The register block's request and acknowledge pass two-flop
# synchronizers, and the request fields and read data are held steady
# for the whole handshake. The bound of one core period keeps each
# field's skew well under the two-stage synchronizer delay.
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 869 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
