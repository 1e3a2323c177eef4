# ----------------------------------------------------------------------
# cgp.limits.toml
# Sign-off limits of the cgp block, from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000        # ceiling, twice the planned 80,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 1.4, fakeram7_256x34 = 0.9 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.869565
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

# Event port from the branch unit
[[timing.port]]
name      = ["ev_*"]
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Miss input from the instruction cache
[[timing.port]]
name      = ["miss_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# L2 request port, across the core
[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# AHB-Lite register port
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

# Outline fixed at RTL freeze: a 539.568 x 105.840 um core from 62%
# starting utilization, with a 2.16 um margin, 543.888 x 110.160 um
[[goal]]
figure = "die_area_um2"
max    = 59915.0
