# Haugesund-DEMOD sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Twice the first estimate of 31,000 instances. The plan was corrected to the
# first synthesis (about 79,500 with two engines), which stays under the
# synthesized-netlist bar of 1.5 times this figure.
cells = 62000

[limits]
# Static drop under 2% at 1.25 times full-load power. Static drop scales with
# load current, so the workload's full-load power is held to 2.0 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
# The targets stand at the slow corner.
corner = "slow_1p08V_125C"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: under one clk_core period.
max_delay_ns = 8.0

# ---------------------------------------------------------------- clocks
# Modes: func (both domains on), sw_off (VDD_SW off, clamps on), shift (scan shift at 20 MHz).

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "sw_off"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_host"]
modes          = ["func", "sw_off"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_host"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.40]

# Scan capture at the shift clock (test_mode 1, scan_en 0). Optional, since
# the configurations of releases up to 1.2 have no capture mode.
[[timing.clock]]
name           = ["clk_core"]
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]
optional       = true

[[timing.clock]]
name           = ["clk_host"]
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.40]
optional       = true

# ---------------------------------------------------------------- ports
# Driver and load for every port in every mode; budgets by interface and mode.

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name     = ["smp_*"]
modes    = ["func", "sw_off"]
input_ns = [0.0, 3.1]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "sw_off"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["pwr_en"]
modes     = ["func", "sw_off"]
output_ns = [0.0, 10.0]

# Test ports, where a functional mode times them at all.
[[timing.port]]
name       = ["*"]
modes      = ["func", "sw_off"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ---------------------------------------------------------------- throughput
# From the sustained workload: one 64-bin spectrum per engine every 240 cycles,
# and every channel searched once per symbol of 4,600 cycles.

[[goal]]
figure = "bench_spectrum_cycles"
max    = 240

[[goal]]
figure = "bench_revisit_cycles"
max    = 4600

# ---------------------------------------------------------------- outline
# Fixed at RTL freeze: the notched core at 52% utilization (run 04d: 52.6%)
# plus a 10 um margin, 3,171.4 x 1,992.1 um as a bounding box.

[[goal]]
figure = "die_area_um2"
max    = 6320000
