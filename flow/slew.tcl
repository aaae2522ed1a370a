# ============================================================================
# slew.tcl : drivers over the slew limit after the pads
# ============================================================================

# The repair rounds hold every pin to its slew limit, but the leaves and
# diodes stages place repeaters, diodes and hold pads after them and route
# their nets again beside others. The padded layout is extracted, and each
# driver of a pin over its limit at the slow corner is made larger, or gets
# a buffer where the kit has no larger cell, with only the changed and new
# cells free to move and only their nets routed again.

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
source flow/driver_buffer.tcl
source flow/parasitics.tcl
set_thread_count $eco_threads

backend_read_checkpoint $::env(FLOW_ODB) {slow fast}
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

# ============================================================================
# Drivers
# ============================================================================

# Extracted in a session of its own (DRT-1010 otherwise)
read_spef -corner slow $::env(FLOW_SPEF_DIR)/route_slow.spef
read_spef -corner fast $::env(FLOW_SPEF_DIR)/route_fast.spef
global_route -start_incremental
set sized [eco_upsize_slew $eco_upsize_passes $::kit_dont_use]
foreach inst $sized {
  utl::report "Driver made larger: [$inst getName] ([[$inst getMaster] getName])"
}

# A driver that the kit has in one size only gets a buffer beside it
# (flow/driver_buffer.tcl); a driver left unbuffered stays over its limit
# and the stage fails on it below.
set slew_buffer_cell sg13g2_buf_4
set slew_buffer_hold 0.250

proc slew_buffer_drivers {cell hold_floor} {
  set done [dict create]
  set buffers {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [eco_pin_inst $driver]
        if {$inst eq "NULL" || [dict exists $done [$inst getName]] || [eco_drives_clock $inst]} {
          continue
        }
        dict set done [$inst getName] 1
        if {[eco_larger_cell [[$inst getMaster] getName] $::kit_dont_use] ne ""} {
          continue
        }
        set buffer [driver_buffer $driver $cell $hold_floor slew_buf Slew]
        if {$buffer ne ""} {
          lappend buffers $buffer
        }
      }
    }
  }
  return $buffers
}
lappend sized {*}[slew_buffer_drivers $slew_buffer_cell $slew_buffer_hold]

# ============================================================================
# Routing
# ============================================================================

set nets {}
if {[llength $sized]} {
  eco_legalize $sized
  foreach inst $sized {
    lappend nets {*}[eco_signal_nets $inst]
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $flow_reports/congestion_slew.rpt
if {[llength $nets]} {
  detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas $route_antenna_cell -iterations $route_antenna_rounds -ratio_margin $route_antenna_margin
    backend_tag_new_cells 1
    domain_connect_supplies
    detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
  }
}
utl::report "Nets routed again: [llength $nets]"

# ============================================================================
# Result
# ============================================================================

set failures {}
if {[llength $nets]} {
  set handle [open $flow_reports/route_drc.rpt]
  set route_violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  utl::report "Detailed route violations left: $route_violations"
  if {$route_violations} {
    lappend failures "$route_violations violations of the detailed router, see $flow_reports/route_drc.rpt"
  }
}
if {[check_antennas -report_file $flow_reports/antenna.rpt]} {
  lappend failures "antenna violations of the router's rule, see $flow_reports/antenna.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
utl::report "Nets without wire: [llength $unrouted]"
if {[llength $unrouted]} {
  lappend failures "nets without wire: [join $unrouted {, }]"
}
if {[llength $failures]} {
  utl::error FLW 136 "Slew stage failed:\n[join $failures \n]"
}
backend_write_checkpoint 8_slew

# ============================================================================
# Slew after the edits
# ============================================================================

# The written layout is extracted again and held to every limit.
# Extraction drops the router's patches in memory, so it comes after the
# checkpoint, which is withdrawn on a miss.
parasitics_extract $eco_rcx_rules [dict create slow [dict get $eco_cap_scale slow]] $flow_out/slew
read_spef -corner slow $flow_out/slew_slow.spef
set left [eco_slew_violators]
utl::report "Pins over their slew limit after the stage: [llength $left]"
if {[llength $left]} {
  file delete $flow_out/8_slew.odb $flow_out/8_slew.v
  utl::error FLW 137 "pins over their slew limit after the slew stage: [join $left {, }]"
}
