# ============================================================================
# eco_settings.tcl : repair on extracted parasitics
# ============================================================================

# ---------------------------------------------------------------- extraction
# The kit's reference rules are nominal only. The slow and fast corners
# scale every capacitance by the spread of the kit's other rule sets.
set eco_rcx_rules      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_cap_scale      {typical 1.0 slow 1.12 fast 0.88}

# ---------------------------------------------------------------- repair
set eco_threads        8
set eco_slew_margin    10
set eco_cap_margin     10
set eco_sram_reach     200.0
set eco_sram_buffer    sg13g2_buf_4
# The release's setup goal is 0.100 ns, and the last round's edits, the
# leaves stage and the diodes stage come after the last extraction that
# the rounds read. Run 40 lost 0.17 ns of func setup between its second
# round's extraction (+0.15 ns) and the diodes stage's check (-0.023 ns),
# so the rounds repair to 150 ps above the goal
set eco_setup_margin   0.25
set eco_hold_margin    0.05
set eco_hold_cells     {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ---------------------------------------------------------------- targeted edits
# The kit's fanout limit, which binds clock nets too
set eco_clock_fanout   8
# A buffer further than this outside the box of the pins it joins goes
# back to their middle
set eco_repeater_reach 50.0
# On paths under the setup margin, drivers slower than this get the next
# larger cell, for at most this many passes
set eco_path_slew      0.40
set eco_upsize_passes  3
