# ----------------------------------------------------------------------
# cgp_lp.limits.toml
# Sign-off limits of the low-power 1.25 GHz grade, release 2.1
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000        # ceiling, twice the planned 80,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis: the 1.15 GHz figures of 1.4 and 0.9 mW
# scaled by 1.25 / 1.15 and rounded up
[power]
macro_mw = { fakeram_256x64 = 1.522, fakeram7_256x34 = 0.979 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Core-clock ports keep the share of the period that they have at
# 1.15 GHz, since the branch unit, instruction cache and L2 interface
# move to the same grade: 390, 350 and 435 ps scaled by 0.8 / 0.869565.

# Event port from the branch unit
[[timing.port]]
name      = ["ev_*"]
modes     = ["func"]
input_ns  = [0.0, 0.3588]
output_ns = [0.0, 0.3588]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Miss input from the instruction cache
[[timing.port]]
name      = ["miss_*"]
modes     = ["func"]
input_ns  = [0.0, 0.3220]
output_ns = [0.0, 0.3220]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# L2 request port, across the core
[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4002]
output_ns = [0.0, 0.4002]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# AHB-Lite register port, on the unchanged fabric clock
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Scan ports in every mode, as a share of the delay's clock
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Every other port during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Clock and reset pins
[[timing.port]]
name   = ["clk", "hclk", "rst_n", "hresetn"]
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# All 36 macros placed: 32 x 702.24 um2 and 4 x 375.06 um2
[[goal]]
figure = "macro_area_um2"
min    = 23971.0

# Event-to-request latency, worst measured prefetch
[[goal]]
figure = "bench_max_event_to_request_cycles"
max    = 9

# One L2 request per cycle in the saturated window
[[goal]]
figure = "bench_min_l2_requests_per_cycle"
min    = 1.0

# The outline of release 1.3, so that the grade drops into its slot:
# 543.888 x 110.160 um
[[goal]]
figure = "die_area_um2"
max    = 59915.0

# ----------------------------------------------------------------------
# Power at the typical corner, sustained workload, 0.8 ns
# ----------------------------------------------------------------------

# Whole block, macro power of [power] included: release 2.0 gave
# 197.9 mW on the same workload and period, and gated macro clocks are
# expected to bring it near 100 mW with the reset sweep counted
[[goal]]
figure = "power_mw"
max    = 110.0

# Standard cells alone (clock tree, registers and logic): release 2.0
# gave 19.4 mW, and gating the macro clock nets saves about 0.6 mW, so
# buffers added for the gates must be paid for by recovery elsewhere
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 19.0

# Recorded only
[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "macro_power_mw"
