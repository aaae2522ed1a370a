# ============================================================================
# cts.tcl : clock trees, timing repair and detailed placement
# ============================================================================

source flow/backend.tcl
source flow/cts_settings.tcl
source flow/clock_balance.tcl
source flow/clock_skew.tcl

backend_read_checkpoint $::env(FLOW_ODB) {slow fast typ}
domain_read_upf $::env(FLOW_UPF)
backend_read_sdc $::env(FLOW_SDC)
backend_set_rc
set_routing_layers -signal $cts_wire_layers -clock $cts_wire_layers

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own,
# balanced apart from the flops they exchange data with. Their clock pins
# leave the net for the build and join a leaf of the register tree
# afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $cts_macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::report "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# ============================================================================
# Clock trees
# ============================================================================

# The tree builder moves clock gates towards their sinks, and the placer
# then drags the always-on gate back into the fence, 1.4 mm from the tree
# that it drives. Gates in the fence are locked for the build.
#
# Placement leaves the switched gate wherever its fanin pulls it along the
# fence, in one layout 530 um east of the clk_core pin while the switched
# tree lies to the south-west, and every switched register then pays that
# wire twice. Each fenced gate first moves to the fence point nearest the
# centre of its loads.
set fence [lindex [[[$block findGroup PD_AON] getRegion] getBoundaries] 0]
set fenced_gates {}
foreach inst [[$block findGroup PD_AON] getInsts] {
  set master [$inst getMaster]
  if {![string match *gcp* [$master getName]]} {
    continue
  }
  set loads [clock_input_loads [[$inst findITerm GCLK] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $loads])}]
  set y [expr {round($sum_y / [llength $loads])}]
  $inst setLocation [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
  lappend fenced_gates $inst
}
backend_legalize
foreach inst $fenced_gates {
  lassign [$inst getLocation] x y
  utl::report [format "Fenced gate %s at (%.1f, %.1f)" [$inst getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  $inst setPlacementStatus LOCKED
}

# clk_core enters on the north edge over the fence: its always-on branch
# (output buffer write side, synchronizers) stays in the fence, and the
# switched branch starts behind u_core_clocks.u_sw_gate. clk_host reaches
# always-on flops alone.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -tree_buf $cts_tree_buffer -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -dont_use_dummy_load
foreach inst $fenced_gates {
  $inst setPlacementStatus PLACED
}

# Nets of a tree that drive registers, found from its root through the
# buffers. The kit's clock gate is a sequential cell too, but a leaf of the
# gate tree is no place for an SRAM: its pin would join the group of the
# gate above it, which then shares every delay buffer of the gate tree's
# trunk, and the group balance keeps a shared buffer while any of its
# groups is early.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[clock_is_register [$iterm getInst]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Each SRAM clock pin joins the nearest leaf of its own clock's tree that
# still has room under the fanout limit
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] mx my
  set best ""
  set best_distance 1e30
  foreach net [leaf_nets $root] {
    if {[sink_count $net] >= 8} {
      continue
    }
    lassign [net_driver_location $net] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  utl::report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# ============================================================================
# Unit clock gates at the head of their parent tree
# ============================================================================

# A unit's own clock gate drives a whole tree of its registers, and some
# of those registers sit behind register gates of their own. Clocked from
# a leaf of the parent tree, such a gate set the slowest branch, and the
# tree builder padded every other branch to it with delay buffers. The
# unit gates take their clock from the net below the parent tree's root
# buffer instead.
proc tree_head_net {net} {
  set path [list $net]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set path [linsert $path 0 $net]
  }
  # path runs from the tree's root net down to the gate's own net
  if {[llength $path] >= 2} {
    return [lindex $path 1]
  }
  return [lindex $path 0]
}

foreach pattern $cts_unit_gates {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set head [tree_head_net $leaf]
    if {$head ne $leaf} {
      $clock_pin disconnect
      $clock_pin connect $head
      utl::report "Unit gate [$inst getName] from [$leaf getName] to [$head getName]"
    }
  }
}

# Wire repeaters on the clock nets are kept to the tree's own sizes: one
# sg13g2_buf_16 turned up on the switched gate's long head wire.
proc cts_repair_clock_nets {} {
  estimate_parasitics -placement
  set_dont_use sg13g2_buf_16
  repair_clock_nets
  unset_dont_use sg13g2_buf_16
}

# The leaf that a moved unit gate leaves behind drives nothing
clock_remove_unloaded
cts_repair_clock_nets

# ============================================================================
# Leaves, gate drivers and group balance
# ============================================================================

set ::clock_tree_built 1
backend_read_sdc $::env(FLOW_SDC)
set core_root [[$block findBTerm clk_core] getNet]
set clock_roots [list $core_root [[$block findBTerm clk_host] getNet]]

# Registers left on branch nets, which run early and see a slow edge at
# the end of the branch's wire, and far registers and register gates
foreach root $clock_roots {
  clock_branch_sinks $root $cts_leaf_buffer $cts_cluster_diameter
}
clock_far_sinks $core_root $cts_leaf_buffer $cts_leaf_reach $cts_cluster_diameter

# The tree builder pads every gated branch to its slowest one, and the
# slowest ran through the switched-domain gate and the decoder's gate, each
# driving a millimetre of wire. The drivers go in after the far leaves,
# since a gate whose far registers were fed from its own net drove 150 fF.
clock_gate_drivers $cts_gate_driver $cts_gate_reach
cts_repair_clock_nets

# Slow clock pins at the typical corner get their repeaters before the
# balance, which then counts their delay
set repeaters {}
foreach root $clock_roots {
  lappend repeaters {*}[clock_slew_repeaters $root typ $cts_clock_slew_bound $cts_leaf_buffer]
}
utl::report "Clock-pin repeaters before the balance: [llength $repeaters]"

clock_balance $core_root $cts_balance_tolerance $cts_delay_step $cts_balance_rounds \
  $cts_delay_buffer $cts_tap_reach $cts_feed_buffer $cts_feed_reach $cts_feed_delay

# The balance lengthens some wires, so the slews are read again
estimate_parasitics -placement
set repeaters {}
foreach root $clock_roots {
  lappend repeaters {*}[clock_slew_repeaters $root typ $cts_clock_slew_bound $cts_leaf_buffer]
}
utl::report "Clock-pin repeaters after the balance: [llength $repeaters]"
clock_remove_unloaded
backend_legalize

# ============================================================================
# Timing repair with propagated clocks
# ============================================================================

# Port budgets count from the mean arrival at the port registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
backend_read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Always-on branch of clk_core
# ============================================================================

# The tree builder balances the always-on flops against the gated switched
# tree from its own delay model, which left them 1.3 ns after the mean of
# all clk_core registers on the extracted layout. Port budgets count from
# that mean, and the always-on flops behind pwr_good's clamps sit on port
# paths, so the branch is brought to the mean here: single-load buffers of
# the always-on branch are removed while it is late, and buffers are added
# at its head while it is early.
proc core_latencies {} {
  set switched {}
  set always_on {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || ![dict exists $corners slow]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {[domain_get $inst] eq "PD_AON"} {
      lappend always_on $time
    } else {
      lappend switched $time
    }
  }
  set all [concat $switched $always_on]
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
    [expr {[tcl::mathop::+ {*}$always_on] / [llength $always_on]}]]
}

# Buffers of clk_core's tree whose fanout reaches no switched sink, and
# whether the net reaches one. Clock gates are followed through.
proc always_on_buffers {net} {
  set found {}
  set switched 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $name] || [string match *gcp* $name]} {
      set output [lindex [lmap term [$inst getITerms] {
        expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
      if {$output eq "" || $output eq "NULL"} {
        continue
      }
      lassign [always_on_buffers $output] below below_switched
      if {$below_switched} {
        set switched 1
      } elseif {[string match sg13g2_buf* $name]} {
        lappend found $inst
      }
      set found [concat $found $below]
    } elseif {([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])
              && [domain_get $inst] ne "PD_AON"} {
      set switched 1
    }
  }
  return [list $found $switched]
}

# A buffer of the branch that drives one other buffer
proc chain_buffer {buffers} {
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [$output getITerms]
    if {[llength $loads] == 2} {
      foreach iterm $loads {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
          return $inst
        }
      }
    }
  }
  return ""
}

lassign [core_latencies] core_mean aon_mean
utl::report [format "clk_core mean latency %.3f ns, always-on flops %.3f ns" $core_mean $aon_mean]
set removed 0
set added 0
while {$aon_mean - $core_mean > $cts_aon_tolerance} {
  set buffer [chain_buffer [lindex [always_on_buffers $core_root] 0]]
  if {$buffer eq ""} {
    break
  }
  remove_buffers [list [$buffer getName]]
  incr removed
  estimate_parasitics -placement
  lassign [core_latencies] core_mean aon_mean
}
while {$core_mean - $aon_mean > $cts_aon_tolerance && $added < 20} {
  set buffers [lindex [always_on_buffers $core_root] 0]
  set head ""
  foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    if {[lindex [always_on_buffers $input] 1]} {
      set head $inst
    }
  }
  if {$head eq ""} {
    break
  }
  insert_buffer -buffer_cell $cts_aon_delay_buffer -net [get_nets [[[$head findITerm X] getNet] getName]] \
    -buffer_name aon_clock_delay -net_name aon_clock_delay_net
  incr added
  estimate_parasitics -placement
  lassign [core_latencies] core_mean aon_mean
}
utl::report [format "Always-on branch: %d buffers removed, %d added, %.3f ns against the mean %.3f ns" \
  $removed $added $aon_mean $core_mean]
if {abs($aon_mean - $core_mean) > $cts_aon_tolerance} {
  utl::warn FLW 40 "always-on clk_core flops stay [format %.3f [expr {$aon_mean - $core_mean}]] ns from the mean"
}
backend_legalize
estimate_parasitics -placement

# ============================================================================
# Early clock for slow SRAM reads
# ============================================================================

# The sample rings and soft-bit memories take 6.85 ns from clock to read
# data at the slow corner, and their data goes straight into registers. Their
# clock is brought ahead of those registers, since their inputs have time
# to spare.
clock_macro_leads $cts_macro_clock_pins $cts_macro_read_pins $cts_macro_lead $cts_macro_read_margin \
  $cts_macro_reach $cts_macro_lead_buffer $cts_macro_buffer_delay $cts_macro_wire_delay \
  $flow_reports/macro_leads.rpt

# A leaf whose only sink was a moved SRAM clock pin drives nothing
clock_remove_unloaded
backend_legalize
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Clock gates moved towards their registers leave long enable wires, up to
# a 2.6 ns slew at a gate's GATE pin
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
backend_legalize

# Hold is repaired with delay cells too, which placement keeps out of
# repair; the SRAM inputs need up to 1 ns each.
estimate_parasitics -placement
unset_dont_use $cts_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $cts_hold_cells
backend_legalize

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Clock checks
# ============================================================================

clock_check_unloaded
foreach {kinds label} {{unit sram} "unit gate and SRAM"} {
  lassign [clock_worst_slew $clock_roots typ $kinds] slew pin
  utl::report [format "Worst %s clock-pin slew at the typical corner: %.1f ps (%s)" $label [expr {$slew * 1000}] $pin]
}
lassign [clock_worst_slew $clock_roots typ] slew pin
utl::report [format "Worst register clock-pin slew at the typical corner: %.1f ps (%s)" [expr {$slew * 1000}] $pin]
if {$slew > $cts_clock_slew_limit} {
  utl::error FLW 124 [format "clock pin %s reads %.1f ps at the typical corner, over %.0f ps" $pin \
    [expr {$slew * 1000}] [expr {$cts_clock_slew_limit * 1000}]]
}
backend_write_checkpoint 7_1_func

backend_report_timing cts
source scripts/clock_report.tcl
