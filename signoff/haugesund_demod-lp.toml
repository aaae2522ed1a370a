# ===========================================================================
# haugesund_demod-lp.toml : sign-off configuration of release 1.2
# ===========================================================================

# The block rebuilt with register clock gates and a smaller clock tree,
# judged with the kit's main and extra DRC rules.

include = "signoff/haugesund_demod.base.toml"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/9_finish/6_final.odb"
gds   = "build/flow/9_finish/6_final.gds"

# ---------------------------------------------------------------- goals
# Power 15% under release 1.1's 60.08 mW at the workload, with the timing
# margins of release 1.1 kept
[[goal]]
figure = "power_mw"
max    = 51.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.030

[[goal]]
figure = "setup_slack_ns"
min    = 0.100
