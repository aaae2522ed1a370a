# ============================================================================
# eco_mode.tcl : setup and recovery repair of a test mode on extracted
# parasitics, ahead of the functional round (eco.tcl)
# ============================================================================
#
# A mode needs a session of its own: a port's input delay with a reference
# pin can be neither replaced nor unset once read. This session reads the
# parasitics that the round extracted, repairs setup and recovery in the
# mode, legalizes the new and resized cells and marks them; the functional
# round that follows routes them with its own changes.

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
set_thread_count $eco_threads

backend_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_MODE_SDC) 0
backend_set_rc
set block [ord::get_db_block]
set layers $route_bottom_layer-$route_top_layer
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement
read_spef -corner slow $::env(FLOW_SPEF_DIR)/route_slow.spef
read_spef -corner fast $::env(FLOW_SPEF_DIR)/route_fast.spef
set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
utl::report "Mode $mode before repair:"
report_worst_slack -max
report_tns

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The resizer reports its edits to the global router of a routed
# database (without this it stopped with signal 11 in addDirtyNet); the
# nets are routed again by the functional round
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap
eco_upsize_paths slow $eco_setup_margin $eco_path_slew $eco_upsize_passes $::kit_dont_use

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
eco_legalize $changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && $inst ni $changed} {
    lappend changed $inst
  }
}
global_route -end_incremental
eco_mark $changed
utl::report "Mode $mode: [llength $changed] new, resized or moved cells handed to the functional round"
utl::report "Mode $mode after repair (placement estimates on changed nets):"
report_worst_slack -max
report_tns
write_db $flow_out/8_eco_$mode.odb
