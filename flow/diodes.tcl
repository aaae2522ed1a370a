# ============================================================================
# diodes.tcl : antenna diodes by supply and at gates, hold pads
# ============================================================================
#
# An antenna diode (sg13g2_antennanp) holds a p+ junction from its net to
# the n-well of its row, which is tied to the row's VDD. On a VDD_SW row,
# a net that stays driven while VDD_SW is off (from an always-on cell or an
# input pin) forward-biases that junction: it feeds the unpowered rail and
# loads its driver. The router's antenna repair places diodes next to the
# gate it protects, whatever the row's supply, so this stage takes such
# diodes out of the switched rows, and places its own diodes only on rows
# of their net's supply.

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
source flow/diodes_settings.tcl
source flow/antenna_sram.tcl
set_thread_count $eco_threads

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

set antenna_lefs [list $kit_cell_lef]
foreach macro $kit_macros {
  lappend antenna_lefs [kit_macro_lef $macro]
}
set antenna_figures [antenna_lef_figures $antenna_lefs]
set antenna_floor [expr {$diodes_antenna_share * $diodes_antenna_limit}]

proc diodes_um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc diodes_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::route_antenna_cell}]
}

# A name not yet taken in the block, since the stage runs more than once on
# one database
proc diodes_new_name {prefix} {
  set index 1
  while {[$::block findInst ${prefix}_$index] ne "NULL" || [$::block findNet ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

proc diodes_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# ============================================================================
# Always-on nets
# ============================================================================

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

# A net with switched loads gets a switched buffer on the first row under
# the fence, below its driver, and the switched loads move to its output.
# The long wire to them is then driven from VDD_SW, so that diodes on it
# are reverse biased or unbiased in every power state, and the always-on
# part of the net stays short.
proc diodes_redrive {net driver loads} {
  set fence [lindex [[$::block findRegion PD_AON] getBoundaries] 0]
  set master [[ord::get_db] findMaster $::diodes_redrive_cell]
  set name [diodes_new_name sw_redrive]
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  if {$driver eq "port"} {
    set x [[[lindex [$net getBTerms] 0] getBBox] xMin]
  } else {
    lassign [$driver getLocation] x y
  }
  $buffer setLocation $x [expr {[$fence yMin] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  domain_set $buffer PD_SW
  odb::dbBoolProperty_create $buffer sw_redrive 1
  utl::report "Re-drive $name ($::diodes_redrive_cell) for [$net getName]: [llength $loads] switched loads, at ([diodes_um $x] [diodes_um [expr {[$fence yMin] - [$master getHeight]}]])"
  return [list $buffer $output]
}

# A diode of a net whose loads are all always-on moves into the fence,
# onto VDD_AON rows, as near as the legalizer finds room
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

# Returns the cells to legalize and the nets to route again
proc diodes_fix_held {held} {
  set free {}
  set nets {}
  set removed 0
  set moved 0
  dict for {name diodes} $held {
    set net [$::block findNet $name]
    set driver [diodes_held_by $net]
    set loads [diodes_switched_loads $net]
    lappend nets $net
    if {[llength $loads] && $driver ne "port"} {
      lassign [diodes_redrive $net $driver $loads] buffer output
      lappend free $buffer
      lappend nets $output
      foreach inst $diodes {
        set iterm [diodes_signal_iterm $inst]
        $iterm disconnect
        $iterm connect $output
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
  utl::report "Held diodes: $removed moved behind re-drive buffers, $moved moved into the fence, [llength $nets] nets to route"
  return [list $free $nets]
}

# ============================================================================
# Sites beside a macro pin
# ============================================================================

# The domain whose supply drives a net: its driver's, or PD_AON for a port
proc diodes_net_domain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set domain [domain_get [$iterm getInst]]
      if {$domain eq ""} {
        utl::error FLW 42 "[diodes_pin_name $iterm] drives [$net getName] but has no domain"
      }
      return $domain
    }
  }
  return PD_AON
}

# The row nearest to a macro pin on the side the pin faces, among rows that
# reach the pin's x and stand on the rails of the given domain, as the
# location {x y distance} of a cell of the given width centred on the pin
proc diodes_site_beside {iterm width domain} {
  set macro [[$iterm getInst] getBBox]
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
    utl::error FLW 43 "No $domain row beside [diodes_pin_name $iterm]"
  }
  set site [[$best getSite] getWidth]
  set box [$best getBBox]
  set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
  return [list $left [$box yMin] $best_distance]
}

# A new cell at its target; the legalizer takes it to the nearest free
# sites of its domain
proc diodes_place {inst location domain} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  domain_set $inst $domain
  if {$domain eq "PD_AON"} {
    [$::block findGroup PD_AON] addInst $inst
  }
}

# Every new cell must stand on the rails of its own domain
proc diodes_check_rows {cells} {
  set rails [backend_aon_rails]
  foreach inst $cells {
    if {[backend_on_rails $inst $rails] != ([domain_get $inst] eq "PD_AON")} {
      utl::error FLW 44 "[$inst getName] ([domain_get $inst]) was legalized onto a row of the other supply"
    }
  }
}

# ============================================================================
# SRAM inputs
# ============================================================================

# An input whose estimate reaches the floor gets a diode on the nearest row
# of its net's supply in front of the pin
proc diodes_add_sram {risky pass} {
  set master [[ord::get_db] findMaster $::route_antenna_cell]
  set added {}
  foreach entry $risky {
    lassign $entry iterm worst layer ratios
    set net [$iterm getNet]
    set domain [diodes_net_domain $net]
    set diode [odb::dbInst_create $::block $master [diodes_new_name sram_diode]]
    [$diode findITerm A] connect $net
    set location [diodes_site_beside $iterm [$master getWidth] $domain]
    diodes_place $diode $location $domain
    lappend added $diode
    utl::report [format "Pass %d: %-58s %6.1f at %-9s -> %s on a %s row at (%s %s), %s um from the macro" \
      $pass [diodes_pin_name $iterm] $worst $layer [$diode getName] $domain \
      [diodes_um [lindex $location 0]] [diodes_um [lindex $location 1]] [diodes_um [lindex $location 2]]]
  }
  return $added
}

# ============================================================================
# Standard-cell inputs
# ============================================================================

# A cell input whose estimate reaches the floor gets a diode at its cell,
# which the legalizer moves to the nearest free site. Inputs of one net
# within the reach of a diode placed in this pass share it. A switched
# cell on an always-on net has no always-on row near it, so the net's
# switched loads are first moved behind a re-drive buffer, and the diode
# goes on the buffer's switched net. Returns the new cells and the nets to
# route again.
proc diodes_add_cells {risky pass} {
  set master [[ord::get_db] findMaster $::route_antenna_cell]
  set reach [expr {$::diodes_cell_reach * $::dbu}]
  set added {}
  set nets {}
  set placed [dict create]
  foreach entry $risky {
    lassign $entry iterm worst layer ratios
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set domain [diodes_net_domain $net]
    set location [$inst getLocation]
    if {$domain eq "PD_AON" && [domain_get $inst] eq "PD_SW"} {
      lappend nets $net
      lassign [diodes_redrive $net [diodes_held_by $net] [diodes_switched_loads $net]] buffer net
      lappend added $buffer
      set domain PD_SW
    } elseif {$domain eq "PD_SW" && [domain_get $inst] eq "PD_AON"} {
      # A clamp input on a switched net has no VDD_SW row beside it, so its
      # diode goes on the first row under the fence, in line with the clamp
      set fence [lindex [[$::block findRegion PD_AON] getBoundaries] 0]
      set location [list [lindex $location 0] [expr {[$fence yMin] - [$master getHeight]}]]
    } elseif {[domain_get $inst] ne $domain} {
      utl::warn FLW 56 "[diodes_pin_name $iterm] ($worst) is a [domain_get $inst] cell on a $domain net and gets no diode"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set shared ""
    if {[dict exists $placed $net]} {
      foreach point [dict get $placed $net] {
        lassign $point diode_name px py
        if {abs($x - $px) + abs($y - $py) <= $reach} {
          set shared $diode_name
        }
      }
    }
    if {$shared ne ""} {
      utl::report [format "Pass %d: %-58s %6.1f at %-9s -> shares %s" \
        $pass [diodes_pin_name $iterm] $worst $layer $shared]
      continue
    }
    set diode [odb::dbInst_create $::block $master [diodes_new_name gate_diode]]
    [$diode findITerm A] connect $net
    diodes_place $diode $location $domain
    dict lappend placed $net [list [$diode getName] $x $y]
    lappend added $diode
    lappend nets $net
    utl::report [format "Pass %d: %-58s %6.1f at %-9s -> %s on a %s row at (%s %s)" \
      $pass [diodes_pin_name $iterm] $worst $layer [$diode getName] $domain \
      [diodes_um [lindex $location 0]] [diodes_um [lindex $location 1]]]
  }
  return [list $added $nets]
}

# ============================================================================
# Hold pads
# ============================================================================

# Endpoints under the target and margin in any mode, from the per-mode
# lists of the extracted layout, as name {modes hold setup fast slow},
# with the least hold and least setup slack over the modes that list it
# and the least hold slack at each corner ('-' where no mode lists the
# endpoint at that corner)
proc diodes_corner_min {a b} {
  if {$a eq "-"} {
    return $b
  }
  if {$b eq "-"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

proc diodes_hold_ends {} {
  set limit [expr {$::diodes_hold_target + $::diodes_hold_margin}]
  set modes $::env(FLOW_HOLD_MODES)
  if {![llength $modes]} {
    utl::error FLW 45 "No modes given for the hold lists"
  }
  set ends [dict create]
  foreach mode $modes {
    set file [open $::env(FLOW_HOLD_DIR)/hold_$mode.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 6 || ![string is double -strict [lindex $line 1]]
          || ![string is double -strict [lindex $line 2]]
          || [llength [lmap v [lrange $line 4 5] {expr {$v eq "-" || [string is double -strict $v] ? [continue] : $v}}]]
          || [lrange $line 4 5] eq {- -}} {
        utl::error FLW 46 "Hold endpoint line of $mode not understood: $line"
      }
      lassign $line name hold setup start fast slow
      if {$hold >= $limit} {
        continue
      }
      if {[dict exists $ends $name]} {
        lassign [dict get $ends $name] listed least_hold least_setup least_fast least_slow
        dict set ends $name [list [concat $listed $mode] [expr {min($hold, $least_hold)}] \
          [expr {min($setup, $least_setup)}] [diodes_corner_min $fast $least_fast] \
          [diodes_corner_min $slow $least_slow]]
      } else {
        dict set ends $name [list $mode $hold $setup $fast $slow]
      }
    }
  }
  return $ends
}

# Delay cells needed at an endpoint: at each corner where it is listed,
# enough for the corner's estimated gain a pad to bring it to the target
# and margin
proc diodes_pad_count {fast slow} {
  set limit [expr {$::diodes_hold_target + $::diodes_hold_margin}]
  set count 1
  foreach corner {fast slow} slack [list $fast $slow] {
    if {$slack ne "-"} {
      set gain [dict get $::diodes_hold_gain $corner]
      set count [expr {max($count, int(ceil(($limit - $slack) / $gain - 1e-9)))}]
    }
  }
  return $count
}

# A chain of delay cells in front of each endpoint that keeps the setup
# slack for it: as many as diodes_pad_count asks, while each pad after the
# first leaves the setup slack over the keep by its estimated cost. A macro
# pin gets its pads on the nearest row of the macro's supply, a cell pin
# at the cell. Endpoints left unpadded, or with fewer pads than asked, are
# reported and left to the hold reading after the stage.
proc diodes_pad {ends} {
  set master [[ord::get_db] findMaster $::diodes_hold_cell]
  set pads {}
  set nets {}
  set report [open $::flow_reports/hold_pads.rpt w]
  puts $report [format "%-58s %-18s %9s %10s  %s" Endpoint Modes "Hold (ns)" "Setup (ns)" Pad]
  dict for {name entry} $ends {
    lassign $entry modes hold setup fast slow
    set modes [join $modes ,]
    set count [diodes_pad_count $fast $slow]
    set room [expr {1 + int(floor(($setup - $::diodes_setup_keep) / $::diodes_pad_setup_cost))}]
    if {$room < $count && $room >= 1} {
      utl::warn FLW 57 "$name gets $room of $count pads: hold $hold ns in $modes, setup slack $setup ns"
      set count $room
    }
    if {$setup < $::diodes_setup_keep} {
      utl::warn FLW 47 "$name is not padded: hold $hold ns in $modes, setup slack $setup ns"
      puts $report [format "%-58s %-18s %9.4f %10.4f  none, setup" $name $modes $hold $setup]
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      utl::warn FLW 48 "$name is a port and is not padded"
      puts $report [format "%-58s %-18s %9.4f %10.4f  none, port" $name $modes $hold $setup]
      continue
    }
    set load_inst [$::block findInst $inst_name]
    if {$load_inst eq "NULL"} {
      set load_inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$load_inst eq "NULL" || [$load_inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 49 "Hold endpoint $name not found in the database"
    }
    set load [$load_inst findITerm $pin_name]
    set net [$load getNet]
    set domain [domain_get $load_inst]
    $load disconnect
    lappend nets $net
    set names {}
    for {set i 0} {$i < $count} {incr i} {
      set pad_name [diodes_new_name hold_pad]
      set pad [odb::dbInst_create $::block $master $pad_name]
      set pad_net [odb::dbNet_create $::block ${pad_name}_net]
      $pad_net setSigType SIGNAL
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $pad_net
      if {[[$load_inst getMaster] isBlock]} {
        set location [diodes_site_beside $load [$master getWidth] $domain]
      } else {
        set location [$load_inst getLocation]
      }
      diodes_place $pad $location $domain
      lappend pads $pad
      lappend nets $pad_net
      lappend names $pad_name
      set net $pad_net
    }
    $load connect $net
    puts $report [format "%-58s %-18s %9.4f %10.4f  %s (%s) at (%s %s)" $name $modes $hold $setup \
      [join $names ,] $::diodes_hold_cell [diodes_um [lindex $location 0]] [diodes_um [lindex $location 1]]]
  }
  close $report
  utl::report "Hold pads: [llength $pads] for [dict size $ends] endpoints under [expr {$::diodes_hold_target + $::diodes_hold_margin}] ns"
  utl::report [exec cat $::flow_reports/hold_pads.rpt]
  return [list $pads $nets]
}

# ============================================================================
# Routing
# ============================================================================

# The edits of a pass are made after global routing enters incremental
# mode, so that it routes every net they touch
proc diodes_route {free nets} {
  eco_legalize $free
  foreach inst $free {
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
  # No congestion report: on the second pass of a session the router wrote
  # it under a garbled name in the working folder
  global_route -end_incremental
  detailed_route -output_drc $::flow_reports/route_drc.rpt -verbose 1
  lappend ::routed_nets {*}$nets
  utl::report "Nets routed again: [llength $nets]"
}

# Pins of a net that its routed wire leaves apart from the first pin, read
# on the drawn centre lines, the vias and each pin's box on its layers.
# A net without wire returns every pin but one.
proc diodes_unjoined_pins {net} {
  lassign [antenna_wire_shapes $net] nodes vias
  set links {}
  foreach via $vias {
    lassign $via low high x y
    lappend links [list [llength $nodes] [expr {[llength $nodes] + 1}]]
    lappend nodes [list $low $x $y $x $y] [list $high $x $y $x $y]
  }
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set name [diodes_pin_name $iterm]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          dict lappend pins $name [llength $nodes]
          lappend nodes [list [[$shape getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [$bterm getName] [llength $nodes]
        lappend nodes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Shapes joined by overlap on each level, by vias across levels, and the
  # shapes of one pin with each other
  set count [llength $nodes]
  set by_level [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    dict lappend by_level [lindex $nodes $i 0] $i
  }
  dict for {level members} $by_level {
    foreach i $members {
      foreach j $members {
        if {$j > $i && [antenna_touch [lindex $nodes $i] [lindex $nodes $j]]} {
          antenna_join parent $i $j
        }
      }
    }
  }
  foreach link $links {
    antenna_join parent {*}$link
  }
  dict for {name members} $pins {
    foreach i [lrange $members 1 end] {
      antenna_join parent [lindex $members 0] $i
    }
  }

  set apart {}
  set root ""
  dict for {name members} $pins {
    set piece [antenna_find parent [lindex $members 0]]
    if {$root eq ""} {
      set root $piece
    } elseif {$piece ne $root} {
      lappend apart $name
    }
  }
  return $apart
}

# The router names its diodes ANTENNA_N from the first free N that it
# finds when a session first repairs, and crashes on a name taken further
# up. The highest of these names are moved into any gaps before the
# session's first routing, since the detailed router loses an instance
# renamed after it has read the design (DRT-0297). No diode is removed
# later in the session: a held diode joins its re-drive buffer's output.
proc diodes_close_name_gaps {} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set taken $number $inst
    }
  }
  set count [dict size $taken]
  set gaps {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $taken $number]} {
      lappend gaps $number
    }
  }
  set above [lsort -integer [lmap number [dict keys $taken] {expr {$number > $count ? $number : [continue]}}]]
  foreach gap $gaps number $above {
    [dict get $taken $number] rename ANTENNA_$gap
  }
  utl::report "Router diodes renamed into gaps of their numbering: [llength $gaps]"
}

# ============================================================================
# Passes
# ============================================================================

set hold_ends {}
if {[info exists ::env(FLOW_HOLD_DIR)]} {
  set hold_ends [diodes_hold_ends]
  utl::report "Hold endpoints to pad: [dict size $hold_ends]"
}
diodes_close_name_gaps
set held_start [dict size [diodes_held]]
utl::report "Always-on nets with diodes on VDD_SW rows: $held_start"
set sram_diodes {}
set cell_diodes {}
set pads {}
set routed_nets {}
set settled 0
for {set pass 1} {$pass <= $diodes_passes} {incr pass} {
  set held [diodes_held]
  set risky [antenna_sram_at_risk $antenna_figures $diodes_antenna_top $antenna_floor]
  set cell_risky [antenna_cell_inputs_at_risk $antenna_figures $diodes_antenna_top $antenna_floor]
  set padding [expr {$pass == 1 && [dict size $hold_ends]}]
  utl::report "Pass $pass: [dict size $held] held nets, [llength $risky] SRAM inputs and\
    [llength $cell_risky] cell inputs at or over [format %.0f $antenna_floor]"
  if {![dict size $held] && ![llength $risky] && ![llength $cell_risky] && !$padding} {
    set settled 1
    break
  }

  global_route -start_incremental
  set free {}
  set nets {}
  if {$padding} {
    lassign [diodes_pad $hold_ends] pads nets
    lappend free {*}$pads
  }
  lassign [diodes_fix_held $held] held_free held_nets
  lappend free {*}$held_free
  lappend nets {*}$held_nets
  set added [diodes_add_sram $risky $pass]
  lappend sram_diodes {*}$added
  lassign [diodes_add_cells $cell_risky $pass] added_cells cell_nets
  lappend cell_diodes {*}[lmap inst $added_cells {expr {[diodes_is_diode $inst] ? $inst : [continue]}}]
  lappend added {*}$added_cells
  lappend free {*}$added
  lappend nets {*}$cell_nets
  diodes_route $free $nets
  diodes_check_rows [concat $pads $added]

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

# Every net of two pins or more has wire, and each net routed here joins
# all its pins
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set open {}
foreach net [lsort -unique $routed_nets] {
  set apart [diodes_unjoined_pins $net]
  if {[llength $apart]} {
    lappend open "[$net getName] ([join $apart {, }])"
  }
}
utl::report "Nets without wire: [llength $unrouted]; of [llength [lsort -unique $routed_nets]] nets routed here, [llength $open] leave pins apart"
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

# Cells of this stage where the legalizer left them
set report [open $flow_reports/stage_cells.rpt w]
puts $report [format "%-16s %-22s %-8s %10s %10s  %s" Cell Master Supply "x (um)" "y (um)" Net]
foreach inst [$block getInsts] {
  if {![regexp {^(sram_diode|gate_diode|hold_pad|sw_redrive)_\d+$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-16s %-22s %-8s %10s %10s  %s" [$inst getName] [[$inst getMaster] getName] \
    [diodes_supply $inst] [diodes_um $x] [diodes_um $y] [[[diodes_signal_iterm $inst] getNet] getName]]
}
close $report
utl::report [exec cat $flow_reports/stage_cells.rpt]

# Every SRAM input at the floor or with a diode of this stage, with the
# layer at which a diffusion first joins it
set report [open $flow_reports/antenna_inputs.rpt w]
puts $report [format "%-58s %9s %-10s %-10s %s" Input Ratio Layer "Joined at" Diodes]
set at_risk {}
set worst_input ""
set worst_ratio 0.0
foreach entry [antenna_sram_inputs $antenna_figures $diodes_antenna_top] {
  lassign $entry iterm worst layer ratios
  if {$worst_input eq ""} {
    set worst_input [diodes_pin_name $iterm]
    set worst_ratio $worst
  }
  set joined ""
  foreach step $ratios {
    if {[lindex $step 2] && $joined eq ""} {
      set joined [lindex $step 0]
    }
  }
  set diodes {}
  foreach other [[$iterm getNet] getITerms] {
    if {[string match sram_diode_* [[$other getInst] getName]]} {
      lappend diodes [[$other getInst] getName]
    }
  }
  if {$worst >= $antenna_floor || [llength $diodes]} {
    puts $report [format "%-58s %9.1f %-10s %-10s %s" [diodes_pin_name $iterm] $worst $layer $joined [join $diodes ,]]
  }
  if {$worst >= $antenna_floor} {
    lappend at_risk [format "%s (%.1f)" [diodes_pin_name $iterm] $worst]
  }
}
close $report
utl::report [exec cat $flow_reports/antenna_inputs.rpt]
utl::report [format "SRAM inputs: %d diodes added in this session, worst estimate %.1f (%s), %d at or over %.0f" \
  [llength $sram_diodes] $worst_ratio $worst_input [llength $at_risk] $antenna_floor]

# Cell inputs at the floor, and the inputs on every net with a diode of
# this stage at a cell. The last pass's reading stands when nothing was
# changed after it.
if {!$settled} {
  set cell_risky [antenna_cell_inputs_at_risk $antenna_figures $diodes_antenna_top $antenna_floor]
}
set top_level [[[ord::get_db_tech] findLayer $diodes_antenna_top] getRoutingLevel]
set rows [dict create]
foreach entry $cell_risky {
  dict set rows [lindex $entry 0] [lrange $entry 1 end]
}
foreach inst [$block getInsts] {
  if {![string match gate_diode_* [$inst getName]]} {
    continue
  }
  set net [[diodes_signal_iterm $inst] getNet]
  dict for {iterm ratios} [antenna_net_ratios $net $antenna_figures $top_level $dbu] {
    if {![[[$iterm getInst] getMaster] isBlock] && ![diodes_is_diode [$iterm getInst]]} {
      dict set rows $iterm [list {*}[antenna_worst $ratios] $ratios]
    }
  }
}
set report [open $flow_reports/antenna_cells.rpt w]
puts $report [format "%-58s %9s %-10s %-10s %s" Input Ratio Layer "Joined at" Diodes]
set cell_at_risk {}
dict for {iterm entry} $rows {
  lassign $entry worst layer ratios
  set joined ""
  foreach step $ratios {
    if {[lindex $step 2] && $joined eq ""} {
      set joined [lindex $step 0]
    }
  }
  set diodes {}
  foreach other [[$iterm getNet] getITerms] {
    if {[string match gate_diode_* [[$other getInst] getName]]} {
      lappend diodes [[$other getInst] getName]
    }
  }
  puts $report [format "%-58s %9.1f %-10s %-10s %s" [diodes_pin_name $iterm] $worst $layer $joined [join $diodes ,]]
  if {$worst >= $antenna_floor} {
    lappend cell_at_risk [format "%s (%.1f)" [diodes_pin_name $iterm] $worst]
  }
}
close $report
utl::report [exec cat $flow_reports/antenna_cells.rpt]
utl::report [format "Cell inputs: %d diodes added in this session, %d at or over %.0f" \
  [llength $cell_diodes] [llength $cell_at_risk] $antenna_floor]

# Every miss is listed before the stage stops
set failures {}
if {[llength $routed_nets]} {
  if {![file exists $flow_reports/route_drc.rpt]} {
    lappend failures "the detailed router wrote no $flow_reports/route_drc.rpt"
  } else {
    set handle [open $flow_reports/route_drc.rpt]
    set route_violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    utl::report "Detailed route violations left: $route_violations"
    if {$route_violations || [file size $flow_reports/route_drc.rpt]} {
      lappend failures "$route_violations violations of the detailed router, see $flow_reports/route_drc.rpt"
    }
  }
}
if {[llength $unrouted] || [llength $open]} {
  lappend failures "open nets after routing: [join [concat $unrouted $open] {; }]"
}
if {[dict size $left]} {
  lappend failures "always-on nets still held by diodes on VDD_SW rows: [join [dict keys $left] {, }]"
}
if {$violations} {
  lappend failures "antenna violations of the router's rule, see $flow_reports/antenna.rpt"
}
if {[llength $at_risk]} {
  lappend failures "SRAM inputs at or over the estimated ratio of [format %.0f $antenna_floor]: [join $at_risk {, }]"
}
if {[llength $cell_at_risk]} {
  lappend failures "cell inputs at or over the estimated ratio of [format %.0f $antenna_floor]: [join $cell_at_risk {, }]"
}
if {[llength $failures]} {
  utl::error FLW 39 "Diodes stage failed:\n[join $failures \n]"
}
backend_write_checkpoint $::env(FLOW_CHECKPOINT)
