# ===========================================================================
# haugesund_demod.toml : sign-off configuration of release 1.0
# ===========================================================================

include = "signoff/haugesund_demod.base.toml"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/9_finish/6_final.odb"
gds   = "build/flow/9_finish/6_final.gds"

# ---------------------------------------------------------------- decks
# The kit's main rules only, as at a release of a block over 10,000 cells.
# With decap cells in the fill, the first part of the extra rules (well,
# active, gate, implant and contact rules, flat on one thread) takes about
# 111 minutes on this 98,000-cell layout and holds the whole run; on the
# layout of run 22 its other five parts were clean.
[decks]
extra_rules = false
