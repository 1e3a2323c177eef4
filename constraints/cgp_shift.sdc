# ----------------------------------------------------------------------
# cgp_shift.sdc
# Scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode holds scan enable high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical timing view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------
# Ports of the core clock, 40% of the shift period
# ----------------------------------------------------------------------

set port_budget [expr {0.4 * $shift_period}]
set core_edge   [at_mean_arrival clk]

set core_inputs [get_ports {ev_valid ev_kind* ev_thread* ev_pc* ev_target* ev_ckpt_save ev_ckpt_id* miss_valid miss_thread* miss_addr* l2_ready l2_done_valid l2_done_tag* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ev_ready miss_ready l2_valid l2_addr* l2_thread* l2_prefetch l2_tag* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max $port_budget $core_inputs
set_input_delay  {*}$core_edge -min 0            $core_inputs
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0            $core_outputs

# ----------------------------------------------------------------------
# Ports of the fabric clock, 40% of the shift period
# ----------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[15]}]
set_input_delay  {*}$fabric_edge -max $port_budget $fabric_inputs
set_input_delay  {*}$fabric_edge -min 0            $fabric_inputs
set_output_delay {*}$fabric_edge -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_edge -min 0            $fabric_outputs

# ----------------------------------------------------------------------
# Resets and clock-domain crossings
# ----------------------------------------------------------------------

# Both resets are asynchronous at their pins and enter two-flop reset
# synchronizers, so only a bound of 40% of the shift period is kept.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The register block's handshake crosses through two-flop synchronizers.
# In shift the two clocks still run from separate sources, so the
# crossings keep a bound of one shift period and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
