# ============================================================================
# clock_leaves.tcl : far clock gates' leaves and last load repair
# ============================================================================

# The clock stage gives far registers and register gates leaves of their
# own and repeaters to clock pins over its slew bound before its balance,
# on placement parasitics. This stage reads the repaired layout on its
# extraction. It gives any register gate still far from its leaf driver a
# repeater beside it, since a slow edge at a gate's clock pin reaches every
# register behind it, and a register whose clock pin reads over the bound
# at the typical corner a repeater among such registers. A register gate's
# clock pin over the bound gets one too. Drivers still
# over their capacitance limit on the extracted layout are made larger
# too, since the repair rounds fix slew only (one flop drove 307 fF for
# 300).

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
source flow/cts_settings.tcl
source flow/clock_balance.tcl
source flow/parasitics.tcl
set_thread_count $eco_threads

# Bound on a register's clock pin at the typical corner on the extracted
# layout (ns), 10 ps under the specification's limit. The layout after
# this stage's own edits is extracted again and held to the limit itself.
set leaves_clock_slew 0.140

backend_read_checkpoint $::env(FLOW_ODB) {slow fast typ}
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

# Clock pins of registers and register gates over the bound at the
# typical corner on the extracted layout, as {net {clock pins}}, read
# before any edit of this stage. A register gate counts, since on run 37's
# repaired layout g_engine[0]'s cell_793 read 255.9 ps, and neither rule
# of release 1.2 took it.
proc leaves_slow_pins {limit} {
  set by_net [dict create]
  set roots {}
  foreach port {clk_core clk_host} {
    lappend roots [[$::block findBTerm $port] getNet]
  }
  foreach root $roots {
    foreach entry [clock_pin_slews $root typ {register gate}] {
      lassign $entry iterm slew
      if {$slew > $limit} {
        dict lappend by_net [[$iterm getNet] getName] $iterm
        utl::report [format "Slow clock pin: %s/%s %.1f ps typical on %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [expr {$slew * 1000}] [[$iterm getNet] getName]]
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
read_spef -corner typ $::env(FLOW_SPEF_DIR)/route_typical.spef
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
# A far gate has its repeater already
foreach entry $slow_pins {
  lassign $entry net sinks
  set sinks [lmap iterm $sinks {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}]
  if {[llength $sinks]} {
    lappend slow_buffers {*}[leaves_repeat $net $sinks slow $report]
  }
}
lappend buffers {*}$slow_buffers
close $report
utl::report [exec cat $flow_reports/clock_leaves.rpt]
utl::report "Far clock gates: [llength $far_gates] nets, [expr {[llength $buffers] - [llength $slow_buffers]}] leaf buffers"
utl::report "Slow clock pins: [llength $slow_pins] nets, [llength $slow_buffers] leaf buffers"
lappend nets {*}[clock_remove_unloaded]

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

if {[llength [clock_unloaded_cells]]} {
  lappend failures "clock cells without load: [join [lmap inst [clock_unloaded_cells] {$inst getName}] {, }]"
}

estimate_parasitics -placement
backend_report_timing leaves
if {[llength $failures]} {
  utl::error FLW 57 "Clock leaves stage failed:\n[join $failures \n]"
}
backend_write_checkpoint 8_leaves

# ============================================================================
# Clock-pin slew after the edits
# ============================================================================

# The written layout is extracted again and its register and register
# gate clock pins held to the limit at the typical corner. Extraction drops the router's patches
# in memory, so it comes after the checkpoint, which is withdrawn on a miss.
parasitics_extract $eco_rcx_rules {typical 1.0} $flow_out/leaves
read_spef -corner typ $flow_out/leaves_typical.spef
set roots [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_host] getNet]]
lassign [clock_worst_slew $roots typ] slew pin
utl::report [format "Worst register clock-pin slew at the typical corner after the stage: %.1f ps (%s)" \
  [expr {$slew * 1000}] $pin]
if {$slew > $cts_clock_slew_limit} {
  file delete $flow_out/8_leaves.odb $flow_out/8_leaves.v
  utl::error FLW 125 [format "clock pin %s reads %.1f ps at the typical corner after the leaves stage, over %.0f ps" \
    $pin [expr {$slew * 1000}] [expr {$cts_clock_slew_limit * 1000}]]
}
