# ============================================================================
# diodes_settings.tcl : antenna diodes and hold pads after repair
# ============================================================================

# ---------------------------------------------------------------- passes
# Insertion and routing passes, each on what the pass before left
set diodes_passes        3

# ---------------------------------------------------------------- always-on nets
# Re-drive buffer: the net from the fence's edge to the switched loads is
# long (0.33 pF on the switched reset's branch in run 43), and the reset's
# 7.0 ns crossing bound runs through it. An sg13g2_buf_4 gave it a 0.52 ns
# slew at the slow corner and missed the shift mode's setup target by
# 0.26 ns. Swapped for the largest buffer on the same wires, the slew was
# 0.11 ns and the bound met with +0.19 ns.
set diodes_redrive_cell  sg13g2_buf_16

# ---------------------------------------------------------------- antenna
# The deck's cumulative ratio limit. An SRAM or cell input gets the
# router's diode cell beside it once the layer-by-layer estimate reaches
# this share of it, since the estimate came within 2% of the stricter
# reading of the deck on the nine gates that it flagged in release 1.0.
set diodes_antenna_limit 200.0
set diodes_antenna_share 0.90
set diodes_antenna_top   TopMetal1
# Inputs of one net at a cell that lie this close (um) to a diode of the
# same pass share it
set diodes_cell_reach    20.0

# ---------------------------------------------------------------- hold
# Fast-corner target of every mode on extracted parasitics, and the margin
# above it under which an endpoint is padded. The pad goes in only where
# the path has this much setup slack at the slow corner before it.
set diodes_hold_target   0.030
set diodes_hold_margin   0.010
set diodes_hold_cell     sg13g2_dlygate4sd1_1
set diodes_setup_keep    0.500
# An endpoint gets a chain of pads, enough at each corner for the hold that
# one pad gains there (estimates from run 43, whose single pads moved the
# worst reset-removal endpoints of the capture mode by 0.32 to 0.40 ns at
# the slow corner, and the capture mode's worst fast-corner reading from
# -0.118 to -0.001 ns). Each pad after the first needs its setup cost at
# the slow corner (0.37 ns read there) over the keep.
set diodes_hold_gain       {fast 0.10 slow 0.30}
set diodes_pad_setup_cost  0.40
# Slow-corner setup that every mode keeps after the pads
set diodes_setup_target  0.100
