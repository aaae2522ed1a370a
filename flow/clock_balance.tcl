# ============================================================================
# clock_balance.tcl : clock tree edits and group balance after the tree
# ============================================================================

# Clock gates of the kit come in one size. A gate whose output reaches far
# gets a strong buffer beside it, so that the gate drives a short wire.
proc clock_gate_drivers {buffer_cell reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] gate_x gate_y
    set farthest 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
    }
    if {$farthest <= $reach * $dbu} {
      continue
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell \
      -net [get_nets [$output getName]] \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name clock_gate_drive -net_name clock_gate_net]]
    set domain [domain_get $inst]
    domain_set $buffer $domain
    if {$domain eq "PD_AON"} {
      [$block findGroup PD_AON] addInst $buffer
    }
    incr added
  }
  utl::report "Clock gate drivers: $added"
}

# Sinks of a clock tree by the nearest clock gate above them, with the
# delay buffers on each sink's path
proc clock_groups {root} {
  set groups [dict create]
  set pending [list [list $root root {}]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net group delays
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {[string match *gcp* $master]} {
        lappend pending [list [$output getNet] [$inst getName] $delays]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set below $delays
        if {[string match delaybuf* [$inst getName]] || [string match clock_delay* [$inst getName]]} {
          lappend below $inst
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $group $below]
        }
      } else {
        dict lappend groups $group [list $iterm $delays]
      }
    }
  }
  return $groups
}

# Mean slow-corner latency of each group
proc clock_group_means {groups} {
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    if {[dict exists $corners slow]} {
      dict set latency [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set means [dict create]
  dict for {group sinks} $groups {
    set sum 0.0
    set count 0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      if {[dict exists $latency $iterm]} {
        set sum [expr {$sum + [dict get $latency $iterm]}]
        incr count
      }
    }
    if {$count} {
      dict set means $group [expr {$sum / $count}]
    }
  }
  return $means
}

# ============================================================================
# Tree queries
# ============================================================================

proc clock_is_gate {inst} {
  return [string match *gcp* [[$inst getMaster] getName]]
}

proc clock_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]}]
}

proc clock_is_unit_gate {inst} {
  foreach pattern $::cts_unit_gates {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![clock_is_gate $inst]}]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[clock_is_gate $inst] ? "CLK" : "A"}]]
}

proc clock_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slow-corner latency of every switched register clock pin, by pin
proc clock_switched_latencies {} {
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [domain_get $inst] ne "PD_SW" || ![dict exists $corners slow]} {
      continue
    }
    dict set latency $iterm [sta::time_sta_ui [dict get $corners slow]]
  }
  return $latency
}

# Slow-corner clock arrival at a cell's input pin
proc clock_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

# Register clock pins below every clock cell of a tree, into
# ::clock_registers as {cell {clock pins}}
proc clock_registers_below {net} {
  set registers {}
  foreach iterm [clock_input_loads $net] {
    set inst [$iterm getInst]
    if {[clock_is_gate $inst] || [clock_is_repeater $inst]} {
      set output [$inst getFirstOutput]
      set below {}
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set below [clock_registers_below [$output getNet]]
      }
      dict set ::clock_registers $inst $below
      lappend registers {*}$below
    } elseif {[clock_is_register $inst]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# ============================================================================
# Cells without load
# ============================================================================

# Buffers and inverters of the clock trees that drive nothing, as the
# unit-gate taps and any sink move can leave them
proc clock_unloaded_cells {} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [clock_input_loads $net] {
      set inst [$iterm getInst]
      if {![clock_is_gate $inst] && ![clock_is_repeater $inst]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend found $inst
        continue
      }
      set below [$output getNet]
      if {![llength [clock_input_loads $below]] && ![llength [$below getBTerms]]} {
        lappend found $inst
      } else {
        lappend pending $below
      }
    }
  }
  return $found
}

# Removes them, and the cells that drove only those, until none is left.
# Returns the nets that fed them, which a routed layout must route again.
proc clock_remove_unloaded {} {
  set block [ord::get_db_block]
  set removed {}
  set inputs {}
  while {[llength [set cells [clock_unloaded_cells]]]} {
    foreach inst $cells {
      if {[clock_is_gate $inst]} {
        utl::error FLW 120 "clock gate [$inst getName] drives no load"
      }
      lappend removed [$inst getName]
      lappend inputs [[[clock_input $inst] getNet] getName]
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  utl::report "Clock cells without load removed: [llength $removed][expr {[llength $removed] ? " ([join $removed {, }])" : ""}]"
  set nets {}
  foreach name [lsort -unique $inputs] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Stops the stage on a clock cell without load
proc clock_check_unloaded {} {
  set cells [clock_unloaded_cells]
  if {[llength $cells]} {
    utl::error FLW 121 "clock cells without load: [join [lmap inst $cells {$inst getName}] {, }]"
  }
  utl::report "Clock cells without load: 0"
}

# ============================================================================
# Group balance
# ============================================================================

# Delay buffers of the tree builder on the paths of late groups. A buffer
# shared by several groups goes only when all of them are late enough.
proc clock_remove_delay_buffers {root target tolerance step} {
  set groups [clock_groups $root]
  set means [clock_group_means $groups]
  set budget [dict create]
  dict for {group mean} $means {
    dict set budget $group [expr {$mean - $target - $tolerance}]
  }
  set owners [dict create]
  dict for {group sinks} $groups {
    foreach sink $sinks {
      foreach buffer [lindex $sink 1] {
        dict set owners $buffer $group 1
      }
    }
  }
  set chosen {}
  dict for {buffer members} $owners {
    set fits 1
    foreach group [dict keys $members] {
      if {![dict exists $budget $group] || [dict get $budget $group] < $step} {
        set fits 0
      }
    }
    if {$fits} {
      foreach group [dict keys $members] {
        dict set budget $group [expr {[dict get $budget $group] - $step}]
      }
      lappend chosen [$buffer getName]
    }
  }
  # remove_buffers strips every buffer when a name matches nothing, so it
  # is never called with an empty list
  if {[llength $chosen]} {
    remove_buffers {*}$chosen
  }
  return [llength $chosen]
}

# Mean slow-corner latency of the switched registers, and of the earliest
# switched group
proc clock_switched_means {root} {
  set times [dict values [clock_switched_latencies]]
  set earliest 1e30
  dict for {group mean} [clock_group_means [clock_groups $root]] {
    if {$group ne "root"} {
      set earliest [expr {min($earliest, $mean)}]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $earliest]
}

# The tree builder pads every branch to its slowest one, so its delay
# buffers first come out of every group that is late against the earliest
# switched group. Then every register gate's group and every leaf is held
# within the tolerance of one fixed target, the mean switched latency after
# that removal. A buffer that feeds register gates is taken first, so that
# gates which share a full leaf move together. The group mean counts the gate's own delay, its driver and
# the tree below it, since it is read at the registers. A late gate or leaf
# buffer takes its clock from a net up to three buffers above (one with
# room under the fanout limit, whose driver lies within reach), an early one
# gets a delay buffer in front of its input. A leaf is left alone in a
# round in which its gate moved. Unit gates keep their tap at the head of
# the tree.
proc clock_balance {root tolerance step rounds buffer_cell reach feed_cell feed_reach feed_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [clock_switched_means $root] mean earliest
    set count [clock_remove_delay_buffers $root $earliest $tolerance $step]
    incr removed $count
    if {!$count} {
      break
    }
  }
  set target $mean
  utl::report [format "Delay buffers removed: %d; balance target %.3f ns, earliest switched group %.3f ns" \
    $removed $target $earliest]

  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set removed [clock_remove_delay_buffers $root $target $tolerance $step]
    estimate_parasitics -placement
    set latency [clock_switched_latencies]
    set ::clock_registers [dict create]
    clock_registers_below $root

    set moved [dict create]
    set added [dict create]
    set arrivals [dict create]
    set delays {}
    set raises {}
    set left 0
    foreach kind {feeder gate leaf} {
      dict for {inst registers} $::clock_registers {
        if {![llength $registers]} {
          continue
        }
        if {$kind eq "gate" && (![clock_is_gate $inst] || [clock_is_unit_gate $inst])} {
          continue
        }
        if {$kind ne "gate"} {
          if {![clock_is_repeater $inst]} {
            continue
          }
          # A feeder drives register gates, besides registers at most, and
          # moves all its gates at once; a leaf drives registers and SRAMs
          # only
          set gates 0
          set branch 0
          foreach iterm [clock_input_loads [[$inst getFirstOutput] getNet]] {
            set load [$iterm getInst]
            if {[clock_is_gate $load] && ![clock_is_unit_gate $load]} {
              incr gates
            } elseif {[clock_is_gate $load] || [clock_is_repeater $load]} {
              set branch 1
            }
          }
          if {$branch || ($kind eq "feeder") != ($gates > 0)} {
            continue
          }
        }
        set sum 0.0
        set count 0
        set touched 0
        foreach iterm $registers {
          if {[dict exists $latency $iterm]} {
            set sum [expr {$sum + [dict get $latency $iterm]}]
            incr count
          }
          if {[dict exists $moved $iterm]} {
            set touched 1
          }
        }
        # Switched registers only, since the always-on branch is balanced apart
        if {$count < [llength $registers] || $touched} {
          continue
        }
        set offset [expr {$sum / $count - $target}]
        if {abs($offset) <= $tolerance} {
          continue
        }
        set input [clock_input $inst]
        set net [$input getNet]
        if {$offset < 0} {
          lappend delays $inst
        } else {
          # The tap whose arrival lies nearest the one wanted, among the
          # nets up to three buffers above with room under the fanout limit.
          # A net takes at most two new loads a round, since each one slows
          # the net's other loads. A gate beyond the reach of such a net is
          # fed through a buffer of its own beside the net's driver, whose
          # delay is counted.
          set wanted [expr {[clock_pin_arrival $input] - $offset}]
          set upper ""
          set feed 0
          set best [expr {$offset - $tolerance / 2}]
          set candidate $net
          for {set level 1} {$level <= 3} {incr level} {
            set driver [clock_net_driver $candidate]
            if {$driver eq "" || ![clock_is_repeater $driver]} {
              break
            }
            set candidate [[clock_input $driver] getNet]
            set driver [clock_net_driver $candidate]
            # A gate's own output is no tap: one more load there slows the
            # gate, which comes in one size, for every register behind it
            if {$driver eq "" || ![clock_is_repeater $driver]} {
              break
            }
            set distance [clock_distance_um $driver $inst]
            set fed [expr {$distance > $reach}]
            if {$fed && ($kind eq "leaf" || $distance > $feed_reach)} {
              continue
            }
            set count [expr {[dict exists $added $candidate] ? [dict get $added $candidate] : 0}]
            if {[llength [clock_input_loads $candidate]] + $count >= 8 || $count >= 2} {
              continue
            }
            if {![dict exists $arrivals $candidate]} {
              dict set arrivals $candidate [clock_pin_arrival [$driver getFirstOutput]]
            }
            set error [expr {abs([dict get $arrivals $candidate] + ($fed ? $feed_delay : 0) - $wanted)}]
            if {$error < $best} {
              set best $error
              set upper $candidate
              set feed $fed
            }
          }
          if {$upper eq ""} {
            utl::report [format "Late %s %s by %.3f ns: no earlier tap within reach" $kind [$inst getName] $offset]
            incr left
            continue
          }
          dict incr added $upper
          lappend raises $inst $upper $feed
        }
        foreach iterm $registers {
          dict set moved $iterm 1
        }
      }
    }

    # The resizer's insertions come before the plain connection changes,
    # since it refuses to work on parasitics that those left stale
    foreach inst $delays {
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$input getNet] getName]] \
        -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay -net_name clock_delay_net]]
      domain_set $buffer PD_SW
    }
    set feeds 0
    foreach {inst upper feed} $raises {
      set input [clock_input $inst]
      $input disconnect
      if {$feed} {
        set index 0
        while {[$block findInst clock_feed_$index] ne "NULL" || [$block findNet clock_feed_net_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] clock_feed_$index]
        set feed_net [odb::dbNet_create $block clock_feed_net_$index]
        $feed_net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm X] connect $feed_net
        $buffer setLocation {*}[[clock_net_driver $upper] getLocation]
        $buffer setPlacementStatus PLACED
        domain_set $buffer PD_SW
        $input connect $feed_net
        incr feeds
      } else {
        $input connect $upper
      }
    }
    utl::report "Clock balance round $round: $removed delay buffers removed, [expr {[llength $raises] / 3}] taps raised\
      ($feeds through feed buffers), [llength $delays] delay buffers added, $left late without a move"
    if {$removed + [llength $raises] + [llength $delays] == 0} {
      break
    }
  }
  clock_remove_unloaded
  estimate_parasitics -placement
  set means [clock_group_means [clock_groups $root]]
  dict for {group mean} $means {
    utl::report [format "Clock group %-45s %.3f ns" $group $mean]
  }
}

# Registers that the tree builder left on a branch net (one that also
# drives tree buffers) see the branch's long wire and arrive early. Those
# of a net within the cluster diameter of each other share a leaf buffer
# placed among them.
proc clock_branch_sinks {root buffer_cell diameter} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$diameter * $dbu}]
  set pending [list $root]
  set branch_sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$inst getFirstOutput]
      if {[string match *gcp* [$master getName]] || [string match sg13g2_buf* [$master getName]]
          || [string match sg13g2_inv* [$master getName]]} {
        incr buffers
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend sinks $iterm
      }
    }
    if {$buffers && [llength $sinks]} {
      lappend branch_sinks [list $net $sinks]
    }
  }

  set moved 0
  set added 0
  foreach entry $branch_sinks {
    lassign $entry net sinks
    while {[llength $sinks]} {
      set first [lindex $sinks 0]
      lassign [[$first getInst] getLocation] fx fy
      set cluster {}
      set rest {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        if {[llength $cluster] < 7 && abs($x - $fx) + abs($y - $fy) <= $reach
            && [domain_get [$iterm getInst]] eq [domain_get [$first getInst]]} {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      set sinks $rest
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $cluster {
        set inst [$iterm getInst]
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $cluster]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell \
        -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name clock_leaf -net_name clock_leaf_net]]
      set domain [domain_get [$first getInst]]
      domain_set $buffer $domain
      if {$domain eq "PD_AON"} {
        [$block findGroup PD_AON] addInst $buffer
      }
      incr moved $count
      incr added
    }
  }
  utl::report "Registers moved off branch nets: $moved, on $added leaf buffers"
}

# Switched registers and register gates far from the driver of their leaf
# net, as a gated group's leaf can hold registers from opposite ends of the
# die. The always-on branch is balanced apart. Those within the cluster
# diameter of each other share a new leaf buffer placed among them.
proc clock_far_sinks {root buffer_cell reach diameter} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pending [list $root]
  set far_sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [$inst getMaster]
      set output [$inst getFirstOutput]
      if {[string match *gcp* [$master getName]] || [string match sg13g2_buf* [$master getName]]
          || [string match sg13g2_inv* [$master getName]]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        # A register gate passes a slow edge on to all its registers
        if {[clock_is_gate $inst] && ![clock_is_unit_gate $inst] && [domain_get $inst] eq "PD_SW"} {
          lappend sinks $iterm
        }
      } elseif {[$master isSequential] && ![$master isBlock] && [domain_get $inst] eq "PD_SW"} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach * $dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      lappend far_sinks [list $net $far]
    }
  }

  set moved 0
  set added 0
  foreach entry $far_sinks {
    lassign $entry net sinks
    while {[llength $sinks]} {
      set first [lindex $sinks 0]
      lassign [[$first getInst] getLocation] fx fy
      set cluster {}
      set rest {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        if {[llength $cluster] < 7 && abs($x - $fx) + abs($y - $fy) <= $diameter * $dbu
            && [domain_get [$iterm getInst]] eq [domain_get [$first getInst]]} {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      set sinks $rest
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $cluster {
        set inst [$iterm getInst]
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $cluster]
      set x [expr {$sum_x / $count / $dbu}]
      set y [expr {$sum_y / $count / $dbu}]
      # A leaf buffer of its own two levels up, since the wire to the far
      # registers takes about as long as a level
      set feed [clock_parent_net $net 2]
      if {$feed eq ""} {
        set feed [clock_parent_net $net 1]
      }
      if {$feed ne ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clock_far_$added]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clock_far_net_$added]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $leaf
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $leaf
        }
      } else {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell \
          -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
          -buffer_name clock_far -net_name clock_far_net]]
      }
      set domain [domain_get [$first getInst]]
      domain_set $buffer $domain
      if {$domain eq "PD_AON"} {
        [$block findGroup PD_AON] addInst $buffer
      }
      incr moved $count
      incr added
    }
  }
  utl::report "Registers far from their leaf driver: $moved, on $added leaf buffers"
}

# The net some levels above a leaf, through its driving buffers, while it
# has room under the fanout limit
proc clock_parent_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads < 8 ? $net : ""}]
}

# ============================================================================
# Clock-pin slew
# ============================================================================

# Worst slew of a pin at one corner, rise or fall
proc clock_pin_slew {iterm corner} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 122 "clock pin $name not found by the timer"
  }
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set text [string trim [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $corner]] max 0 4]]
    if {![string is double -strict $text]} {
      utl::error FLW 123 "slew of $name at the $corner corner not understood: $text"
    }
    set worst [expr {max($worst, $text)}]
  }
  return $worst
}

# Clock pins of registers and register gates below a clock root, with
# their slew at one corner, as {pin slew}. Unit gates keep their tap at the
# head of their parent tree, and SRAM clock pins are read apart.
proc clock_pin_slews {root corner {kinds {register gate}}} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [clock_input_loads $net] {
      set inst [$iterm getInst]
      if {[clock_is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      if {[clock_is_gate $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [$output getNet]
        }
      }
      if {[clock_is_unit_gate $inst]} {
        set kind unit
      } elseif {[clock_is_gate $inst]} {
        set kind gate
      } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[[$inst getMaster] isSequential]} {
        set kind register
      } else {
        continue
      }
      if {$kind in $kinds} {
        lappend found [list $iterm [clock_pin_slew $iterm $corner]]
      }
    }
  }
  return $found
}

# Clock pins over the bound move to a repeater on their own net, placed
# among them (at most the cluster size within the cluster diameter), which
# takes the domain of the cells it drives. Returns the repeaters.
proc clock_slew_repeaters {root corner bound buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach entry [clock_pin_slews $root $corner] {
    lassign $entry iterm slew
    if {$slew > $bound} {
      dict lappend by_net [[$iterm getNet] getName] $iterm
      utl::report [format "Slow clock pin at %s: %s/%s %.1f ps on %s" $corner [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$slew * 1000}] [[$iterm getNet] getName]]
    }
  }
  set buffers {}
  dict for {name sinks} $by_net {
    set net [$block findNet $name]
    while {[llength $sinks]} {
      lassign [[[lindex $sinks 0] getInst] getLocation] fx fy
      set domain [domain_get [[lindex $sinks 0] getInst]]
      set cluster {}
      set rest {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        if {[llength $cluster] < $::cts_cluster_size && abs($x - $fx) + abs($y - $fy) <= $::cts_cluster_diameter * $dbu
            && [domain_get [$iterm getInst]] eq $domain} {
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
      set index [llength $buffers]
      while {[$block findInst clock_slew_$index] ne "NULL" || [$block findNet clock_slew_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clock_slew_$index]
      set leaf [odb::dbNet_create $block clock_slew_net_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      domain_set $buffer $domain
      if {$domain eq "PD_AON"} {
        [$block findGroup PD_AON] addInst $buffer
      }
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $leaf
      }
      lappend buffers $buffer
    }
  }
  return $buffers
}

# Worst clock-pin slew below the clock roots at one corner, as {slew pin}
proc clock_worst_slew {roots corner {kinds {register gate}}} {
  set worst {0.0 none}
  foreach root $roots {
    foreach entry [clock_pin_slews $root $corner $kinds] {
      lassign $entry iterm slew
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $worst
}
