# ===========================================================================
# haugesund_demod-eco1.toml : sign-off configuration of release 1.1
# ===========================================================================

# The ECO's layout is judged with the kit's main and extra DRC rules.

include = "signoff/haugesund_demod.base.toml"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/eco1/2_finish/6_final.odb"
gds   = "build/eco1/2_finish/6_final.gds"

# ---------------------------------------------------------------- frozen
# Release 1.0's finished database. The ECO adds a hold pad and antenna
# diodes, so the same cells no longer stand in the same places and
# base_layers is not kept. No cell of release 1.0 moves: fill is taken out
# around the new cells and put in again.
[frozen]
start = "build/flow/9_finish/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]

# ---------------------------------------------------------------- goals
# The ECO's own target: hold met by 30 ps or more in every mode and corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.030
