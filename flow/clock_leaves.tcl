# ============================================================================
# clock_leaves.tcl : far clock gates' leaves and last load repair
# ============================================================================

# The clock stage gives far switched registers leaf buffers of their own,
# but a register clock gate is a pass-through there and stays on its leaf.
# Gates of the engines and the fragment matcher sat up to 760 um from their
# leaf driver, and their slow input edge (up to 440 ps at the slow corner)
# reached the registers behind them: three engine registers broke the
# 150 ps clock-pin slew limit at the typical corner. This stage gives such
# gates the same far leaves on the repaired layout, before the diodes
# stage, which then judges antennas and hold with them. Drivers still over
# their capacitance limit on the extracted layout are made larger here too,
# since the repair rounds fix slew only (one flop drove 307 fF for 300).
# Registers whose clock pin is still over the stage's slew bound on the
# extracted layout move to a repeater of their own among them: three
# engine registers within the clock stage's 300 um reach, on one leaf of a
# register gate, read 208 ps at the slow corner and 152.5 ps at the typical
# corner against the 150 ps limit.

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
source flow/cts_settings.tcl
source flow/clock_balance.tcl
set_thread_count $eco_threads

# Bound on a register's clock pin at the slow corner on the extracted
# layout (ns). The sign-off limit is 150 ps at the typical corner; on the
# layout of the first build with this stage the worst pin read 208.1 ps
# slow and 152.5 ps typical (ratio 0.733), so 200 ps slow stands for about
# 147 ps typical. The next pin read 196.9 ps and passed at the typical corner.
set leaves_clock_slew 0.200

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

# Pins over their capacitance limit, from the timer's violator list; a
# line that does not parse stops the stage
proc leaves_cap_violators {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 58 "Capacitance violator line not understood: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# Register clock pins over the bound at the slow corner on the extracted
# layout, as {net {clock pins}}, read before any edit of this stage
proc leaves_slow_pins {limit} {
  set by_net [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [leaves_is_gate $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        utl::error FLW 61 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] not found by the timer"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        dict lappend by_net [[$iterm getNet] getName] $iterm
        utl::report [format "Slow clock pin: %s/%s %.1f ps on %s" [$inst getName] [[$iterm getMTerm] getName] \
          [expr {$slew * 1000}] [[$iterm getNet] getName]]
      }
    }
  }
  set found {}
  dict for {name iterms} $by_net {
    lappend found [list [$::block findNet $name] $iterms]
  }
  return $found
}

proc leaves_um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc leaves_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaves_is_gate {inst} {
  return [string match *gcp* [[$inst getMaster] getName]]
}

proc leaves_is_unit_gate {inst} {
  foreach pattern $::cts_unit_gates {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Far gates
# ============================================================================

# Register clock gates of the switched domain on a net whose buffer lies
# farther than the reach, as {net {clock pins}}. Unit gates keep the tap
# of the clock stage.
proc leaves_far_gates {root reach} {
  set pending [list $root]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [leaves_driver $net]
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [$inst getMaster]
      set output [$inst getFirstOutput]
      set passes [expr {[leaves_is_gate $inst] || [string match sg13g2_buf* [$master getName]]
                        || [string match sg13g2_inv* [$master getName]]}]
      if {$passes && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      if {![leaves_is_gate $inst] || [leaves_is_unit_gate $inst] || [domain_get $inst] ne "PD_SW"
          || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach * $::dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      lappend found [list $net $far]
    }
  }
  return $found
}

proc leaves_new_name {prefix} {
  set index 1
  while {[$::block findInst ${prefix}_$index] ne "NULL" || [$::block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# ============================================================================
# Capacitance
# ============================================================================

# Extracted in a session of its own, since extraction leaves the router's
# wires in a form that the detailed router then refuses (DRT-1010)
read_spef -corner slow $::env(FLOW_SPEF_DIR)/route_slow.spef
read_spef -corner fast $::env(FLOW_SPEF_DIR)/route_fast.spef
set slow_pins [leaves_slow_pins $leaves_clock_slew]
global_route -start_incremental
set sized {}
set nets {}
foreach name [leaves_cap_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 59 "Capacitance violator $name is not a cell pin"
  }
  set inst [eco_pin_inst $pin]
  set larger [eco_larger_cell [[$inst getMaster] getName] $::kit_dont_use]
  if {$larger eq ""} {
    utl::warn FLW 60 "$name is over its capacitance limit and [[$inst getMaster] getName] has no larger size"
    continue
  }
  utl::report "Capacitance: $name, [[$inst getMaster] getName] to $larger"
  replace_cell [$inst getName] $larger
  lappend sized $inst
  lappend nets {*}[eco_signal_nets $inst]
}
utl::report "Drivers made larger for capacitance: [llength $sized]"

# ============================================================================
# Leaf buffers
# ============================================================================

# Repeaters on a leaf net, each driving a cluster of the given sinks (at
# most the clock stage's cluster size within its cluster diameter), placed
# at the cluster's centre. A repeater rather than a feed from above, since
# the timing around the sinks is already repaired: fed from one or two
# levels above the leaf, far gates' clock came 0.02 to 0.14 ns early and
# their registers lost up to 0.33 ns of setup; as a repeater it comes 0.18
# to 0.30 ns late, and the worst setup endpoint behind them gains 0.15 ns.
# Returns the new buffers; the nets to route again go to ::nets.
proc leaves_repeat {net sinks kind report} {
  set buffers {}
  lappend ::nets $net
  set driver [leaves_driver $net]
  lassign [$driver getLocation] dx dy
  while {[llength $sinks]} {
    lassign [[[lindex $sinks 0] getInst] getLocation] fx fy
    set cluster {}
    set rest {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {[llength $cluster] < $::cts_cluster_size && abs($x - $fx) + abs($y - $fy) <= $::cts_cluster_diameter * $::dbu} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sinks $rest

    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]

    set index [leaves_new_name clock_leaf]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::cts_leaf_buffer] clock_leaf_$index]
    set leaf [odb::dbNet_create $::block clock_leaf_net_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set domain [domain_get [[lindex $cluster 0] getInst]]
    if {$domain eq ""} {
      utl::error FLW 62 "[[[lindex $cluster 0] getInst] getName] belongs to no domain"
    }
    domain_set $buffer $domain
    lappend buffers $buffer
    lappend ::nets $leaf
    foreach iterm $cluster {
      set inst [$iterm getInst]
      lassign [$inst getLocation] gx gy
      $iterm disconnect
      $iterm connect $leaf
      puts $report [format "%-10s %-52s %-44s %5s %10s %10s  %s" $kind [$inst getName]/[[$iterm getMTerm] getName] \
        [$net getName] [leaves_um [expr {abs($gx - $dx) + abs($gy - $dy)}]] [leaves_um $gx] [leaves_um $gy] \
        [$buffer getName]]
    }
  }
  return $buffers
}

set far_gates [leaves_far_gates [[$block findBTerm clk_core] getNet] $cts_leaf_reach]
set buffers {}
set report [open $flow_reports/clock_leaves.rpt w]
puts $report [format "%-10s %-52s %-44s %5s %10s %10s  %s" Kind Pin "Former net" Far "x (um)" "y (um)" "Leaf buffer"]
foreach entry $far_gates {
  lassign $entry net sinks
  lappend buffers {*}[leaves_repeat $net $sinks gate $report]
}
set slow_buffers {}
foreach entry $slow_pins {
  lassign $entry net sinks
  lappend slow_buffers {*}[leaves_repeat $net $sinks register $report]
}
lappend buffers {*}$slow_buffers
close $report
utl::report [exec cat $flow_reports/clock_leaves.rpt]
utl::report "Far clock gates: [llength $far_gates] nets, [expr {[llength $buffers] - [llength $slow_buffers]}] leaf buffers"
utl::report "Slow register clock pins: [llength $slow_pins] nets, [llength $slow_buffers] leaf buffers"

# ============================================================================
# Routing
# ============================================================================

eco_legalize [concat $buffers $sized]
foreach inst $buffers {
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
global_route -end_incremental -congestion_report_file $flow_reports/congestion_leaves.rpt
detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
utl::report "Nets routed again: [llength $nets]"

if {[check_antennas]} {
  repair_antennas $route_antenna_cell -iterations $route_antenna_rounds -ratio_margin $route_antenna_margin
  backend_tag_new_cells 1
  domain_connect_supplies
  detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
}

# ============================================================================
# Result
# ============================================================================

set failures {}
set handle [open $flow_reports/route_drc.rpt]
set route_violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
utl::report "Detailed route violations left: $route_violations"
if {$route_violations} {
  lappend failures "$route_violations violations of the detailed router, see $flow_reports/route_drc.rpt"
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
set left [leaves_far_gates [[$block findBTerm clk_core] getNet] $cts_leaf_reach]
if {[llength $left]} {
  lappend failures "clock gates still far from their leaf driver on [llength $left] nets"
}

estimate_parasitics -placement
backend_report_timing leaves
if {[llength $failures]} {
  utl::error FLW 57 "Clock leaves stage failed:\n[join $failures \n]"
}
backend_write_checkpoint 8_leaves
