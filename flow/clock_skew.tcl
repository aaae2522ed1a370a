# ============================================================================
# clock_skew.tcl : early clock taps for SRAMs with slow reads
# ============================================================================

# Clock arrival at a pin at the session's corner, in ns
proc skew_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk_core]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $found clk_core]] 0]]
}

proc skew_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc skew_is_buffer {inst} {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of a clock branch reached through buffers only, from the net that
# a clock gate or the clock root drives
proc skew_branch_nets {net} {
  while {1} {
    set driver [skew_driver $net]
    if {$driver eq "" || ![skew_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [skew_is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc skew_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Mean clock arrival of the registers that capture a macro's read data
proc skew_capture_mean {pins} {
  set clock_pins {}
  foreach path [find_timing_paths -path_delay max -from $pins -group_path_count 1000 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend clock_pins [skew_pin_name $clock_pin]
    }
  }
  set times {}
  foreach name $clock_pins {
    set time [skew_arrival $name]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc skew_worst_slack {pins} {
  set path [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# A macro whose read data has less setup slack than the margin takes its
# clock through a buffer of its own from the net of its branch that
# arrives nearest to the lead before its capture registers, counting the
# buffer's delay, among nets with a pin within the reach and room under the
# fanout limit. The buffer stands at that pin, so the tree net only gets a
# short stub and the buffer drives the wire to the macro. Each move is
# listed in the report.
proc clock_macro_leads {clock_pins read_pins lead margin reach buffer_cell buffer_delay wire_delay report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report [format "%-48s %-6s %9s %9s %9s %9s %9s %9s  %s" Macro Pin "Slack" "Capture" "Before" "Target" "After" "Wire um" "Tap net"]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set reads [get_pins -quiet [lmap pattern $read_pins {string cat $name / $pattern}]]
    if {![llength $reads]} {
      continue
    }
    set slack [skew_worst_slack $reads]
    if {$slack >= $margin} {
      continue
    }
    set capture [skew_capture_mean $reads]
    if {$capture eq ""} {
      utl::error FLW 70 "no capture register found behind the read data of $name"
    }
    set target [expr {$capture - $lead}]
    foreach pin $clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set current [$iterm getNet]
      set before [skew_arrival [skew_pin_name $iterm]]
      lassign [$inst getLocation] mx my
      set best ""
      set best_error 1e30
      set best_place {}
      set best_distance 0
      foreach net [skew_branch_nets $current] {
        set driver [skew_driver $net]
        if {$driver eq "" || [skew_sink_count $net] >= 8} {
          continue
        }
        set distance 1e30
        set place {}
        foreach other [$net getITerms] {
          lassign [[$other getInst] getLocation] x y
          set here [expr {abs($x - $mx) + abs($y - $my)}]
          if {$here < $distance} {
            set distance $here
            set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          }
        }
        if {$distance > $reach * $dbu} {
          continue
        }
        set time [skew_arrival [skew_pin_name $driver]]
        if {$time eq ""} {
          continue
        }
        set estimate [expr {$time + $buffer_delay + $wire_delay * $distance / $dbu}]
        set error [expr {abs($estimate - $target)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
          set best_place $place
          set best_distance [expr {$distance / $dbu}]
        }
      }
      if {$best ne "" && $best_error < abs($before - $target)} {
        $iterm disconnect
        $iterm connect $best
        estimate_parasitics -placement
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell \
          -net [get_nets [$best getName]] -load_pins [get_pins [skew_pin_name $iterm]] \
          -location $best_place -buffer_name macro_clock_lead -net_name macro_clock_lead_net]]
        domain_set $buffer [domain_get $inst]
        incr moved
        estimate_parasitics -placement
      }
      set after [skew_arrival [skew_pin_name $iterm]]
      puts $report [format "%-48s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.0f  %s" $name $pin $slack $capture \
        $before $target $after $best_distance [[$iterm getNet] getName]]
    }
  }
  close $report
  utl::report "Macro clock pins on early taps: $moved"
  utl::report [exec cat $report_file]
}
