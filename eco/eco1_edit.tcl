# ============================================================================
# eco1_edit.tcl : hold pads and SRAM input diodes, placed and routed
# ============================================================================

source flow/backend.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source eco/eco1_settings.tcl
source eco/antenna_pins.tcl
set_thread_count $route_threads

backend_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)
set ::clock_tree_built 1
backend_read_sdc $::env(FLOW_SDC)
flow_set_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers $route_bottom_layer-$route_top_layer
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set antenna_lefs [list $kit_cell_lef]
foreach macro $kit_macros {
  lappend antenna_lefs [kit_macro_lef $macro]
}
set antenna_figures [antenna_lef_figures $antenna_lefs]
set antenna_floor [expr {$eco1_antenna_share * $eco1_antenna_limit}]

proc eco1_um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc eco1_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The domain whose supply drives a net: its driver's, or PD_AON for a port
proc eco1_net_domain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [domain_get [$iterm getInst]]
    }
  }
  return PD_AON
}

# ============================================================================
# Sites beside a pin
# ============================================================================

# The row nearest to a macro pin on the side the pin faces, among rows that
# reach the pin's x and stand on the rails of the given domain. Returns the
# target location {x y} of a cell of the given width, centred on the pin.
proc eco1_site_beside {iterm width domain} {
  set inst [$iterm getInst]
  set macro [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set north [expr {$y > ([$macro yMin] + [$macro yMax]) / 2}]
  set rails [backend_aon_rails]
  set best ""
  set best_distance 1e30
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {$north ? [$box yMin] - [$macro yMax] : [$macro yMin] - [$box yMax]}]
    if {$distance < 0 || $distance >= $best_distance} {
      continue
    }
    # A row is always-on where its VDD edge lies in a VDD_AON rail
    set aon 0
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && (([$box yMin] >= $y0 && [$box yMin] <= $y1)
                                     || ([$box yMax] >= $y0 && [$box yMax] <= $y1))} {
        set aon 1
      }
    }
    if {($domain eq "PD_AON") != $aon} {
      continue
    }
    set best $row
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 60 "No $domain row beside [eco1_pin_name $iterm]"
  }
  set site [[$best getSite] getWidth]
  set box [$best getBBox]
  set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
  return [list $left [$box yMin] $best_distance]
}

# A new cell of a domain at a target location; the legalizer finds the free
# sites nearest to it once the fill is out
proc eco1_place {inst location domain} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  domain_set $inst $domain
  if {$domain eq "PD_AON"} {
    [$::block findGroup PD_AON] addInst $inst
  }
}

# ============================================================================
# Fill out
# ============================================================================

# The finished database holds fill in every free site. Plain fill comes out
# here and goes in again after routing; the decap cells stay.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $finish_fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::report "Fill cells taken out: $fill_removed"

global_route -start_incremental

# ============================================================================
# Hold pads
# ============================================================================

# Endpoints under the target in any mode, from the reading of each mode on
# the release layout (eco1_paths.tcl)
set pads {}
set pad_nets {}
set pad_report [open $flow_reports/hold_pads.rpt w]
puts $pad_report [format "%-58s %-7s %9s %9s  %s" Endpoint Mode "Hold (ns)" "Setup (ns)" Pad]
set padded [dict create]
foreach mode $eco1_hold_modes {
  set file [open $::env(ECO1_PATHS)/hold_$mode.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      utl::error FLW 61 "Hold endpoint line not understood: $line"
    }
    lassign $line name hold setup start
    if {$hold >= $eco1_hold_target + $eco1_hold_margin} {
      continue
    }
    if {$setup < $eco1_setup_keep} {
      utl::error FLW 62 "$name misses hold by [expr {$eco1_hold_target - $hold}] ns in $mode, but has only $setup ns of setup slack"
    }
    if {[dict exists $padded $name]} {
      continue
    }
    dict set padded $name $mode
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set load_inst [$block findInst $inst_name]
    if {$load_inst eq "NULL"} {
      set load_inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$load_inst eq "NULL"} {
      utl::error FLW 63 "Hold endpoint $name not found in the database"
    }
    set load [$load_inst findITerm $pin_name]
    set net [$load getNet]
    set domain [domain_get $load_inst]
    set master [[ord::get_db] findMaster $eco1_hold_cell]
    set index [llength $pads]
    set pad [odb::dbInst_create $block $master eco1_hold_$index]
    set pad_net [odb::dbNet_create $block eco1_hold_${index}_net]
    $pad_net setSigType SIGNAL
    $load disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    $load connect $pad_net
    if {[[$load_inst getMaster] isBlock]} {
      set location [eco1_site_beside $load [$master getWidth] $domain]
    } else {
      set location [$load_inst getLocation]
    }
    eco1_place $pad $location $domain
    lappend pads $pad
    lappend pad_nets $net $pad_net
    puts $pad_report [format "%-58s %-7s %9.4f %9.4f  %s (%s) at (%s %s)" $name $mode $hold $setup \
      [$pad getName] $eco1_hold_cell [eco1_um [lindex $location 0]] [eco1_um [lindex $location 1]]]
  }
  close $file
}
close $pad_report
utl::report "Hold pads: [llength $pads]"
utl::report [exec cat $flow_reports/hold_pads.rpt]

# ============================================================================
# Diodes beside SRAM inputs
# ============================================================================

# An input whose estimated ratio reaches the floor gets a diode on the
# nearest row of its net's domain in front of the pin, routed with the net
proc eco1_risky_inputs {} {
  set risky {}
  foreach entry [antenna_sram_inputs $::antenna_figures $::eco1_antenna_top] {
    lassign $entry iterm worst layer ratios
    if {$worst >= $::antenna_floor} {
      lappend risky $entry
    }
  }
  return $risky
}

proc eco1_add_diodes {risky pass} {
  set master [[ord::get_db] findMaster $::eco1_antenna_cell]
  set added {}
  foreach entry $risky {
    lassign $entry iterm worst layer ratios
    set net [$iterm getNet]
    set domain [eco1_net_domain $net]
    set name eco1_diode_[llength $::diodes]
    set diode [odb::dbInst_create $::block $master $name]
    [$diode findITerm A] connect $net
    set location [eco1_site_beside $iterm [$master getWidth] $domain]
    eco1_place $diode $location $domain
    lappend ::diodes $diode
    lappend added $diode
    utl::report [format "Pass %d: %-58s %6.1f at %-9s -> %s on a %s row at (%s %s), %s um from the macro" \
      $pass [eco1_pin_name $iterm] $worst $layer $name $domain \
      [eco1_um [lindex $location 0]] [eco1_um [lindex $location 1]] [eco1_um [lindex $location 2]]]
  }
  return $added
}

# Legalizes the new cells alone and routes every net they touch. Global
# routing is already in incremental mode.
proc eco1_route {cells nets} {
  eco_legalize_cells $cells
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::flow_reports/congestion_eco1.rpt
  detailed_route -output_drc $::flow_reports/route_drc.rpt -verbose 1
  utl::report "Nets routed again: [llength $nets]"
  return $nets
}

# Every cell but the new ones is locked while the detailed placer runs
proc eco_legalize_cells {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  domain_connect_supplies
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rails [backend_aon_rails]
  foreach inst $cells {
    set on_aon [backend_on_rails $inst $rails]
    if {$on_aon != ([domain_get $inst] eq "PD_AON")} {
      utl::error FLW 64 "[$inst getName] ([domain_get $inst]) was legalized onto a row of the other supply"
    }
  }
}

set diodes {}
set risky [eco1_risky_inputs]
utl::report "SRAM inputs at or over [format %.0f $antenna_floor] of estimated ratio: [llength $risky]"
set cells [concat $pads [eco1_add_diodes $risky 1]]
set routed [eco1_route $cells $pad_nets]
set rerouted [llength $routed]

# Inputs whose diode joined above the layer at risk get one more diode
for {set pass 2} {$pass <= $eco1_antenna_passes} {incr pass} {
  set risky [eco1_risky_inputs]
  if {![llength $risky]} {
    break
  }
  global_route -start_incremental
  set routed [eco1_route [eco1_add_diodes $risky $pass] {}]
  incr rerouted [llength $routed]
}

# ============================================================================
# Antenna rule of the router
# ============================================================================

set round 0
while {[check_antennas] && $round < $route_antenna_rounds} {
  repair_antennas $route_antenna_cell -iterations $route_antenna_rounds \
    -ratio_margin $route_antenna_margin
  backend_tag_new_cells 1
  domain_connect_supplies
  detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
  incr round
}

# ============================================================================
# Result
# ============================================================================

set report [open $flow_reports/antenna_inputs.rpt w]
puts $report [format "%-58s %9s %-10s %s" Input Ratio Layer "Joined at"]
set left 0
foreach entry [antenna_sram_inputs $antenna_figures $eco1_antenna_top] {
  lassign $entry iterm worst layer ratios
  set joined ""
  foreach step $ratios {
    if {[lindex $step 2] && $joined eq ""} {
      set joined [lindex $step 0]
    }
  }
  set diode ""
  foreach other [[$iterm getNet] getITerms] {
    if {[string match eco1_diode_* [[$other getInst] getName]]} {
      append diode " [[$other getInst] getName]"
    }
  }
  if {$worst >= $antenna_floor || $diode ne ""} {
    puts $report [format "%-58s %9.1f %-10s %-10s%s" [eco1_pin_name $iterm] $worst $layer $joined $diode]
  }
  if {$worst >= $antenna_floor} {
    incr left
  }
}
close $report
utl::report [exec cat $flow_reports/antenna_inputs.rpt]

# A diode conducts into its row's rail, so a diode on a VDD_SW row must not
# hold a net that stays driven while VDD_SW is off
set misplaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $route_antenna_cell $eco1_antenna_cell] || [domain_get $inst] ne "PD_SW"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [eco1_net_domain $net] eq "PD_AON"} {
      lappend misplaced "[$inst getName] ([$net getName])"
    }
  }
}
if {[llength $misplaced]} {
  utl::error FLW 67 "Diodes on VDD_SW rows hold always-on nets: $misplaced"
}

set violations [check_antennas -report_file $flow_reports/antenna.rpt]
utl::report "ECO cells: [llength $pads] hold pads, [llength $diodes] diodes; nets routed again: $rerouted"
if {$left} {
  utl::error FLW 65 "$left SRAM inputs still at or over the estimated ratio of $antenna_floor"
}
if {$violations} {
  utl::error FLW 66 "Antenna violations of the router's rule, see $flow_reports/antenna.rpt"
}
backend_write_checkpoint 1_edit
