# ============================================================================
# haugesund_demod.sdc : clocks, ports and crossings for every mode
# ============================================================================

# The mode file sets sdc_mode (func, sw_off, shift or capture) before sourcing this.

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode in {shift capture}} {
  set core_period 50.0
  set host_period 50.0
} else {
  set core_period 8.0
  set host_period 20.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 0.40 [get_clocks clk_host]
set_clock_uncertainty -hold  0.05 [get_clocks clk_host]

# ============================================================================
# Mode
# ============================================================================

set and_clamps [get_cells -filter "ref_name == sg13g2_and2_1" *u_iso]
set or_clamps  [get_cells -filter "ref_name == sg13g2_or2_1" *u_iso]

# The physical flow sets flow_test_free and leaves test_mode and scan_en
# free, so that repair buffers their trees and the shift paths are timed.
set test_held [expr {![info exists flow_test_free]}]

switch $sdc_mode {
  func {
    if {$test_held} {
      # Functional mode: test logic idle, scan muxes and reset bypasses off
      set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
  }
  sw_off {
    if {$test_held} {
      # Functional mode: test logic idle, scan muxes and reset bypasses off
      set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
    # VDD_SW is off and the clamps are closed: AND clamps hold 0 and OR
    # clamps hold 1, so no switched signal reaches always-on logic
    set_case_analysis 0 [get_pins -of_objects $and_clamps -filter "lib_pin_name == B"]
    set_case_analysis 1 [get_pins -of_objects $or_clamps -filter "lib_pin_name == B"]
  }
  shift {
    if {$test_held} {
      # Scan shift: test mode forces power, gate, resets and clamps open,
      # and scan enable selects every chain
      set_case_analysis 1 [get_ports {test_mode scan_en}]
    }
  }
  capture {
    if {$test_held} {
      # Scan capture: test mode forces power, gate, resets and clamps open
      # as in shift, and scan enable at 0 makes every register and clock
      # gate take its functional input for the capture edge
      set_case_analysis 1 [get_ports test_mode]
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}

# ============================================================================
# Electrical
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Ports
# ============================================================================

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set host_ref [at_mean_arrival clk_host]

set sample_ports   [get_ports {smp_valid smp_i[*] smp_q[*] smp_chan[*]}]
set reg_inputs     [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs    [get_ports {reg_ack reg_rdata[*] reg_irq}]
set test_inputs    [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set test_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set host_test_in   [get_ports {scan_in[9]}]
set host_test_out  [get_ports {scan_out[9]}]

if {$sdc_mode in {shift capture}} {
  set sample_budget  20.0
  set reg_budget     20.0
  set core_test      20.0
  set host_test      20.0
} else {
  set sample_budget  3.1
  set reg_budget     10.0
  set core_test      [expr {0.4 * $core_period}]
  set host_test      [expr {0.4 * $host_period}]
}

# ---------------------------------------------------------------- samples
set_input_delay {*}$core_ref -max $sample_budget $sample_ports
set_input_delay {*}$core_ref -min 0.0 $sample_ports

# ---------------------------------------------------------------- registers
set_input_delay  {*}$host_ref -max $reg_budget $reg_inputs
set_input_delay  {*}$host_ref -min 0.0 $reg_inputs
set_output_delay {*}$host_ref -max $reg_budget $reg_outputs
set_output_delay {*}$host_ref -min 0.0 $reg_outputs

# ---------------------------------------------------------------- power
set_output_delay {*}$host_ref -max $reg_budget [get_ports pwr_en]
set_output_delay {*}$host_ref -min 0.0 [get_ports pwr_en]

# ---------------------------------------------------------------- test
set_input_delay  {*}$core_ref -max $core_test $test_inputs
set_input_delay  {*}$core_ref -min 0.0 $test_inputs
set_output_delay {*}$core_ref -max $core_test $test_outputs
set_output_delay {*}$core_ref -min 0.0 $test_outputs
set_input_delay  {*}$host_ref -max $host_test $host_test_in
set_input_delay  {*}$host_ref -min 0.0 $host_test_in
set_output_delay {*}$host_ref -max $host_test $host_test_out
set_output_delay {*}$host_ref -min 0.0 $host_test_out

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# pwr_good and both resets are asynchronous; they meet two-flop synchronizers
# or asynchronous reset pins. Their zero input delay only gives the timer an
# arrival: the bound below replaces any requirement from that clock.
set_input_delay {*}$host_ref 0.0 [get_ports {pwr_good rst_host_n}]
set_input_delay {*}$core_ref 0.0 [get_ports rst_core_n]
set async_inputs [get_ports {pwr_good rst_core_n rst_host_n}]

# Crossings and asynchronous inputs are bounded to 7.0 ns in every mode: a
# reset release must reach every register within the 8.0 ns clk_core period
# less uncertainty, half the spread, the latency's derate and recovery.
set crossing_bound 7.0

# In shift and capture the reset inputs pass the synchronizer bypasses and
# reach every register of their domain directly, and through the output
# buffer's shared reset some of the other domain. They keep the crossing
# bound there rather than the 20 ns budget of the scan ports: the bypassed
# reset tree is the functional one, which must release within a clk_core
# period, and the tester may then release reset with functional timing. A
# 20 ns arrival could never meet the bound in the other domain.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs

if {$sdc_mode eq "capture"} {
  # The tester releases the resets in step with the capture clocks, so
  # removal at every bypassed reset pin is timed from the zero input delay.
  # Only pwr_good, which has no launching clock, drops its hold check.
  set_false_path -hold -from [get_ports pwr_good]
} else {
  # Hold has no meaning for an input without a launching clock
  set_false_path -hold -from $async_inputs
}

# clk_core and clk_host are asynchronous. Every crossing is a two-flop
# synchronizer, a Gray-coded pointer, a handshake or a configuration
# register held static while its clk_core copy is taken, so its paths are
# bounded to less than one clk_core period rather than timed by phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]

# Hold between the asynchronous clocks has no meaning; the synchronizers
# take any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
