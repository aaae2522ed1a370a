# ============================================================================
# cts_settings.tcl : clock tree, timing repair after the tree
# ============================================================================

# ---------------------------------------------------------------- tree
# Leaves of sg13g2_buf_4 and every other level of sg13g2_buf_8, with no
# dummy loads. Left to its own choice the tree builder used sg13g2_buf_16
# throughout, and those buffers drew 23 mW of release 1.1's 60 mW.
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8}
set cts_tree_buffer        sg13g2_buf_8
set cts_sink_buffer        sg13g2_buf_4
set cts_root_buffer        sg13g2_buf_8
set cts_wire_layers        Metal2-TopMetal1

# Liberty limits every net to a fanout of 8, clocks included. Leaf clusters
# stop at 7 sinks, so that each SRAM clock pin can join a leaf afterwards.
set cts_cluster_size       7
set cts_cluster_diameter   60
set cts_buffer_distance    500

# SRAM clock pins, which the tree builder would put on a macro tree of
# their own
set cts_macro_clock_pins   {A_CLK B_CLK}

# Unit clock gates, clocked from the head of their parent tree
set cts_unit_gates         {*.u_clk_gate.u_icg}

# Clock gates are the tree builder's macro sinks. Left at its default, it
# clustered four gates over up to 1,569 um on one leaf.
set cts_gate_cluster_size      4
set cts_gate_cluster_diameter  100

# Gate drivers, group balance and leaf buffers after the tree. A register
# gate beyond the tap reach of an earlier net is fed through a buffer of
# its own beside that net's driver, and the balance counts the feed delay
# below for that buffer and its wire.
set cts_gate_driver        sg13g2_buf_8
set cts_gate_reach         50
set cts_balance_tolerance  0.07
set cts_delay_step         0.09
set cts_balance_rounds     6
set cts_delay_buffer       sg13g2_buf_4
set cts_tap_reach          300
set cts_feed_buffer        sg13g2_buf_8
set cts_feed_reach         800
set cts_feed_delay         0.15
set cts_leaf_buffer        sg13g2_buf_4

# Clock-pin slew at the typical corner. The limit is the specification's;
# pins over the bound get a repeater at this stage, since routing adds to
# the placement estimate.
set cts_clock_slew_limit   0.150
set cts_clock_slew_bound   0.120

# A gated group's leaf can span the die when its registers do. Registers
# and register gates farther than this from their leaf's driver get a leaf
# buffer of their own, since one such leaf broke the clock slew limit.
set cts_leaf_reach         300

# SRAMs whose read data has under the margin of setup slack after the tree
# are clocked the lead ahead of their capture registers, through a buffer
# of their own from a tree net within the reach. The buffer's delay and the
# wire's delay per um estimate the tap's arrival at the SRAM.
set cts_macro_read_pins    {A_DOUT* B_DOUT*}
set cts_macro_read_margin  0.60
set cts_macro_lead         0.35
set cts_macro_reach        500
set cts_macro_lead_buffer  sg13g2_buf_8
set cts_macro_buffer_delay 0.12
set cts_macro_wire_delay   0.0006

# Always-on clk_core flops against the mean of all clk_core registers
set cts_aon_tolerance      0.15
set cts_aon_delay_buffer   sg13g2_buf_4

# ---------------------------------------------------------------- repair
set cts_setup_margin       0.10
set cts_hold_margin        0.03
set cts_hold_cells         {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Shift, repaired in a session of its own after the functional repair,
# times the reset ports through the synchronizer bypasses
set cts_mode_setup_margin  0.50
