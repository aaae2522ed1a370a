# ===========================================================================
# haugesund_demod-125.toml : sign-off configuration of release 1.3
# ===========================================================================

# The block of release 1.2 closed with clk_core at 125 MHz, scan capture
# timed as a mode of its own, judged with the kit's main and extra DRC rules.

include = "signoff/haugesund_demod.base.toml"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/9_finish/6_final.odb"
gds   = "build/flow/9_finish/6_final.gds"

# ---------------------------------------------------------------- goals
# clk_core at 8.0 ns in func and sw_off
[[goal]]
figure = "period_ns"
max    = 8.0

# Set at the former workload run, where release 1.2's 32.02 mW scales to
# 34.8 mW at 125 MHz. Power is now judged at full load (signoff/pending).
[[goal]]
figure = "power_mw"
max    = 38.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

[[goal]]
figure = "setup_slack_ns"
min    = 0.100
