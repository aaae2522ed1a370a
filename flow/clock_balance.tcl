# ============================================================================
# clock_balance.tcl : clock gate drivers and latency balance after the tree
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

# The tree builder pads every branch to its slowest one. Once the gates
# drive through buffers the slowest branches are faster, so delay buffers
# are taken out of every group that is now late against the earliest
# switched group; a buffer shared by several groups goes only when all of
# them are late enough.
proc clock_balance_groups {root tolerance step rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [clock_groups $root]
    set means [clock_group_means $groups]
    set target 1e30
    dict for {group mean} $means {
      if {$group ne "root"} {
        set target [expr {min($target, $mean)}]
      }
    }
    set budget [dict create]
    dict for {group mean} $means {
      dict set budget $group [expr {$mean - $target - $tolerance}]
      utl::report [format "Clock group %-45s %.3f ns" $group $mean]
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
    if {[llength $chosen] == 0} {
      break
    }
    # remove_buffers strips every buffer when a name matches nothing, so
    # the names go one by one
    remove_buffers {*}$chosen
    incr removed [llength $chosen]
  }
  estimate_parasitics -placement
  set means [clock_group_means [clock_groups $root]]
  dict for {group mean} $means {
    utl::report [format "Clock group %-45s %.3f ns" $group $mean]
  }
  utl::report "Delay buffers removed: $removed"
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

# Switched registers far from the driver of their leaf net, as a gated
# group's leaf can hold registers from opposite ends of the die. The
# always-on branch is balanced apart. Those within the
# cluster diameter of each other share a new leaf buffer placed among them.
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
