# ============================================================================
# diodes.tcl : antenna diodes kept off VDD_SW rows on always-on nets
# ============================================================================
#
# An antenna diode (sg13g2_antennanp) holds a p+ junction from its net to
# the n-well of its row, which is tied to the row's VDD. On a VDD_SW row,
# a net that stays driven while VDD_SW is off (from an always-on cell or an
# input pin) forward-biases that junction: it feeds the unpowered rail and
# loads its driver. The router's antenna repair places diodes next to the
# gate it protects, whatever the row's supply. This stage takes every such
# diode out of the switched rows:
#
# - A net whose loads include switched cells gets a switched re-drive
#   buffer on the first VDD_SW row under its always-on driver, and the
#   switched loads move behind it. The long wire to them is then driven
#   from VDD_SW, so that diodes on it are reverse biased or unbiased in
#   every power state, and the always-on part of the net stays short.
# - A diode of a net whose loads are all always-on moves into the fence,
#   onto VDD_AON rows.
#
# The changed nets are routed again and the antenna rule is checked; a
# diode that a later antenna repair puts on a switched row is treated the
# same way. The stage fails if any held diode or antenna violation is left.

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
set_thread_count $eco_threads

# Re-drive buffer: a long net with a few loads, at a flop's former drive
set diodes_redrive_cell sg13g2_buf_4
set diodes_passes       3

backend_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)
set ::clock_tree_built 1
backend_read_sdc $::env(FLOW_SDC)
backend_set_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers $route_bottom_layer-$route_top_layer
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc diodes_um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc diodes_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::route_antenna_cell}]
}

proc diodes_signal_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

proc diodes_supply {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# The always-on cell that drives a net, "port" for an input pin, or ""
proc diodes_held_by {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {[domain_get $driver] eq "PD_AON" ? $driver : ""}]
    }
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  return ""
}

# Diodes on VDD_SW rows whose net stays driven with VDD_SW off, by net
proc diodes_held {} {
  set sw_power [domain_power_net PD_SW]
  set held [dict create]
  foreach inst [$::block getInsts] {
    if {![diodes_is_diode $inst] || [diodes_supply $inst] ne $sw_power} {
      continue
    }
    set iterm [diodes_signal_iterm $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[diodes_held_by $net] ne ""} {
      dict lappend held [$net getName] $inst
    }
  }
  return $held
}

# Switched cells that the net drives, antenna diodes and re-drive buffers
# left out
proc diodes_switched_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [diodes_is_diode $inst]
        || [odb::dbBoolProperty_find $inst sw_redrive] ne "NULL"} {
      continue
    }
    if {[domain_get $inst] eq "PD_SW"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A switched buffer on the first row under the fence, below the driver;
# the switched loads move to its output
proc diodes_redrive {net driver loads} {
  set fence [lindex [[$::block findRegion PD_AON] getBoundaries] 0]
  set master [[ord::get_db] findMaster $::diodes_redrive_cell]
  incr ::diodes_count
  set name sw_redrive_$::diodes_count
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [$driver getLocation] x y
  $buffer setLocation $x [expr {[$fence yMin] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  domain_set $buffer PD_SW
  odb::dbBoolProperty_create $buffer sw_redrive 1
  utl::report "Re-drive $name ($::diodes_redrive_cell) for [$net getName]: [llength $loads] switched loads, at ([diodes_um $x] [diodes_um [expr {[$fence yMin] - [$master getHeight]}]])"
  return [list $buffer $output]
}

# A diode moves into the fence, onto VDD_AON rows, as near as the
# legalizer finds room
proc diodes_to_fence {inst} {
  set group [$::block findGroup PD_AON]
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set fx [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
  set fy [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
  $inst setLocation $fx $fy
  domain_set $inst PD_AON
  $group addInst $inst
}

# One pass over the held diodes: returns the cells to legalize and the nets
# to route again
proc diodes_fix_held {} {
  set free {}
  set nets {}
  set removed 0
  set moved 0
  dict for {name diodes} [diodes_held] {
    set net [$::block findNet $name]
    set driver [diodes_held_by $net]
    set loads [diodes_switched_loads $net]
    lappend nets $net
    if {[llength $loads] && $driver ne "port"} {
      lassign [diodes_redrive $net $driver $loads] buffer output
      lappend free $buffer
      lappend nets $output
      foreach inst $diodes {
        odb::dbInst_destroy $inst
        incr removed
      }
    } else {
      foreach inst $diodes {
        utl::report "Diode [$inst getName] of [$net getName] moves into the fence from ([diodes_um [lindex [$inst getLocation] 0]] [diodes_um [lindex [$inst getLocation] 1]])"
        diodes_to_fence $inst
        lappend free $inst
        incr moved
      }
    }
  }
  utl::report "Held diodes: $removed removed behind re-drive buffers, $moved moved into the fence, [llength $nets] nets to route"
  return [list $free $nets]
}

proc diodes_route {free nets} {
  global_route -start_incremental
  eco_legalize $free
  foreach inst $free {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::flow_reports/congestion_diodes.rpt
  detailed_route -output_drc $::flow_reports/route_drc.rpt -verbose 1
}

# ============================================================================
# Passes
# ============================================================================

set diodes_count 0
set held_start [dict size [diodes_held]]
utl::report "Always-on nets with diodes on VDD_SW rows: $held_start"
for {set pass 1} {$pass <= $diodes_passes} {incr pass} {
  lassign [diodes_fix_held] free nets
  if {![llength $nets]} {
    break
  }
  diodes_route $free $nets
  if {[check_antennas]} {
    repair_antennas $route_antenna_cell -iterations $route_antenna_rounds \
      -ratio_margin $route_antenna_margin
    backend_tag_new_cells 1
    domain_connect_supplies
    if {![dict size [diodes_held]]} {
      detailed_route -output_drc $::flow_reports/route_drc.rpt -verbose 1
    }
  }
}

# ============================================================================
# Result
# ============================================================================

set left [diodes_held]
set violations [check_antennas -report_file $flow_reports/antenna.rpt]
set redrive {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst sw_redrive] ne "NULL"} {
    lappend redrive [$inst getName]
  }
}
estimate_parasitics -placement
foreach name $redrive {
  report_checks -through [get_pins $name/A] -format end
}
utl::report "Re-drive buffers: [llength $redrive]; always-on nets with diodes on VDD_SW rows: $held_start before, [dict size $left] after"
if {[dict size $left]} {
  utl::error FLW 40 "Always-on nets still held by diodes on VDD_SW rows: [dict keys $left]"
}
if {$violations} {
  utl::error FLW 41 "Antenna violations left after the diode passes, see $flow_reports/antenna.rpt"
}
backend_write_checkpoint 8_diodes
