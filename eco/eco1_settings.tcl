# ============================================================================
# eco1_settings.tcl : antenna and hold ECO on the release 1.0 database
# ============================================================================

# ---------------------------------------------------------------- hold
# Sign-off target of the ECO, and the margin above it under which the
# flow's own reading of the extracted layout pads an endpoint. That reading
# gave the release's worst hold path within 0.1 ps of sign-off's.
set eco1_hold_target   0.030
set eco1_hold_margin   0.010
set eco1_hold_modes    {func sw_off shift}
# The pad, and the setup slack at the slow corner that a padded path must
# have before the pad
set eco1_hold_cell     sg13g2_dlygate4sd1_1
set eco1_setup_keep    0.500

# ---------------------------------------------------------------- antenna
# An SRAM input gets a diode beside its pin when its estimated cumulative
# ratio (antenna_pins.tcl) reaches this share of the deck's limit of 200.
# On the release layout the estimate came within 2% of the stricter deck
# on each of the nine gates that it flags.
set eco1_antenna_limit 200.0
set eco1_antenna_share 0.90
set eco1_antenna_cell  sg13g2_antennanp
set eco1_antenna_top   TopMetal1
# Passes of diode insertion and routing, each on the inputs still at risk
set eco1_antenna_passes 3

# ---------------------------------------------------------------- placement
# Fill cells are taken out over this reach on each side of a new cell's
# target site, in the row found and the next rows outward
set eco1_fill_reach    8.0
set eco1_fill_rows     2
