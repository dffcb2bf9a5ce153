# ------------------------------------------------------------------
# llrf_core_l4.limits.toml   limits of the four-lane llrf_core
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the statement's 32,000 cells
cells = 64000

# ------------------------------------------------------------------
# Power integrity
# ------------------------------------------------------------------

# The specification allows 2% per rail at 1.25 times flat-top power.
# Static drop scales with current, so the bar at flat-top power is 1.6%.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Longest bound on a crossing between clk and pclk or on a reset input
[timing]
max_delay_ns = 8.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name     = "trig_*"
modes    = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name      = "dac_*"
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "diag_*"
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan outputs carry functional data in this mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------

# South edge, toward the converter interface and timing receiver
[[timing.port]]
name    = ["adc_*", "trig_*", "dac_*", "diag_*", "clk", "rst_n"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Throughput. One update takes 16, 24 or 32 cycles with four, three
# or two lanes, so cycles per update plus 8 times the lane count is
# at most 48. Both figures come from the workload run.
[[goal]]
figure = "rated_update_cycles"
value  = "bench_cycles_per_update + 8 * bench_lanes"
max    = 48

# Last sample of a window to the drive word at the port
[[goal]]
figure = "bench_loop_latency_cycles"
max    = 28

# Learning pass over 2,048 slots
[[goal]]
figure = "bench_learn_pass_cycles"
max    = 8000

# Four lanes, so a strobe every two cycles at 57.5 MS/s
[[goal]]
figure = "bench_lanes"
min    = 4
max    = 4

# Frozen outline, 2,291.04 x 1,632.96 um, from the derivative's first
# synthesis by the rule of a 1.4:1 rectangle at 52% starting
# utilization. The bound leaves 73 um2 for rounding.
[[goal]]
figure = "die_area_um2"
max    = 3741250
