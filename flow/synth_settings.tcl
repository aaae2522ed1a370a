# ============================================================================
# synth_settings.tcl : synthesis settings
# ============================================================================

set synth_top          haugesund_demod

# Top-level parameter overrides. NUM_ENGINES is a constant of demod_pkg, so
# the RTL sets it and the flow passes nothing.
set synth_params       {}

# ABC maps for delay against the clk_core period. The stock speed script gave
# slow logic on this kit, and 'buffer -c' doubled the cell count with buffers
# that placement repair replaces anyway, so buffering is left to repair_design.
set synth_abc_period_ps 8000
set synth_abc_script {
  strash
  dch
  map -B 0.9
  topo
  stime -c
  upsize -c
  dnsize -c
}
set synth_abc_driver   sg13g2_buf_4
set synth_abc_load_ff  6.0

# Enable registers share a clock gate per enable and module. Groups under
# the minimum keep the enable multiplexer.
set synth_clock_gate_cell     sg13g2_slgcp_1
set synth_clock_gate          [list $synth_clock_gate_cell GATE:CLK:GCLK]
set synth_gate_min_registers  4

# No register gates in the always-on domain, where some enables follow the
# clamps and the power-loss flag, which change at any time in a cycle. The
# decoder's unit gate is open for under 1% of the workload, so gates behind
# it would only lengthen its branch.
set synth_gate_skip {
  haugesund_demod
  *.u_out_fifo*
  *.u_host_regs*
  *.u_pwr_ctrl*
  *.u_aon_clamps*
  *.u_core_clocks*
  *.u_host_rst*
  *.u_viterbi*
}
