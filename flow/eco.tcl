# ============================================================================
# eco.tcl : timing and electrical repair on extracted parasitics
# ============================================================================

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
set_thread_count $eco_threads

backend_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)
set ::clock_tree_built 1
backend_read_sdc $::env(FLOW_SDC)
backend_set_rc
set block [ord::get_db_block]
set layers $route_bottom_layer-$route_top_layer
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Placement estimates first: nets that repair makes or changes have no
# extracted parasitics, and without an estimate the resizer drove long
# nets with sg13g2_buf_1 (1.15 ns slew at an SRAM input). Every routed net
# then takes its extracted parasitics, slow corner with the capacitance
# scaled up and fast corner with it scaled down.
estimate_parasitics -placement
read_spef -corner slow $::env(FLOW_SPEF_DIR)/route_slow.spef
read_spef -corner fast $::env(FLOW_SPEF_DIR)/route_fast.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/electrical_before.rpt

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# Cells that the test-mode session of this round changed are routed with
# this round's changes
set extra [eco_take_marked]
foreach inst $extra {
  eco_touch $inst
}
utl::report "Cells changed by the test-mode session: [llength $extra]"

# Clock nets over the fanout limit, and repeaters far from their nets
lappend extra {*}[eco_split_clock_fanout $eco_clock_fanout]
lappend extra {*}[eco_relocate_repeaters $eco_repeater_reach]
eco_reload_parasitics

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The resizer leaves nets that an SRAM output drives alone. An output whose
# flop stands far from the macro gets a buffer at its pin, since the
# outputs allow 64 fF at the slow corner.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set reach 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] lx ly
        set reach [expr {max($reach, abs($lx - $px) + abs($ly - $py))}]
      }
    }
    if {$reach < $eco_sram_reach * [$block getDbUnitsPerMicron]} {
      continue
    }
    insert_buffer -buffer_cell $eco_sram_buffer -net [get_nets [$net getName]] \
      -buffer_name sram_out -net_name sram_out_net
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        [$load getInst] setLocation $px $py
      }
    }
    incr sram_buffers
  }
}
utl::report "SRAM outputs buffered at the pin: $sram_buffers"

# Pin swaps are left out: in a third round of run 22 a swap left a net
# whose kept global route reached one of its two loads, and the resizer
# stopped on it (RSZ-0074)
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap
if {[llength [eco_upsize_paths slow $eco_setup_margin $eco_path_slew $eco_upsize_passes $::kit_dont_use]]} {
  eco_reload_parasitics
}
unset_dont_use $eco_hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
set_dont_use $eco_hold_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
eco_upsize_slew $eco_upsize_passes $::kit_dont_use
report_worst_slack -max
report_worst_slack -min

# Only new, resized and moved cells move
set changed [lsort -unique $extra]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
eco_legalize $changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && $inst ni $changed} {
    lappend changed $inst
  }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::report "ECO: [llength $changed] new, resized or moved cells, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $flow_reports/congestion_eco.rpt

# A round that changes nothing ends the repair loop, and its database is
# the one the last extraction was made from
if {[llength $changed]} {
  detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < $route_antenna_rounds} {
    repair_antennas $route_antenna_cell -iterations $route_antenna_rounds \
      -ratio_margin $route_antenna_margin
    backend_tag_new_cells 1
    domain_connect_supplies
    detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
    incr round
  }
}
check_antennas -report_file $flow_reports/antenna.rpt
backend_write_checkpoint 8_eco
