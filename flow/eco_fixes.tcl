# ============================================================================
# eco_fixes.tcl : targeted edits of the repair rounds on a routed database
# ============================================================================
#
# Each procedure edits the netlist or the placement directly and returns
# the instances whose nets must be routed again. Legalization and routing
# of the changes stay with the round (eco.tcl, eco_mode.tcl).

# ---------------------------------------------------------------- helpers

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The signal nets of an instance
proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend nets $net
    }
  }
  return $nets
}

# The database instance of a timer pin
proc eco_pin_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getInst]
}

# Clock buffers and clock gates keep their cells: the tree is balanced
proc eco_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Touching each signal pin of an instance makes the incremental global
# router route its nets again
proc eco_touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# The next larger cell of the same function (sg13g2_NAME_DRIVE), or ""
proc eco_larger_cell {master_name dont_use} {
  if {![regexp {^(.*)_(\d+)$} $master_name -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [file tail [get_full_name $cell]]
    if {![regexp "^${base}_(\\d+)\$" $name -> size] || $name in $dont_use} {
      continue
    }
    if {$size > $drive && $size < $best_drive} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# ---------------------------------------------------------------- clock fanout

# A clock net with more loads than the kit's fanout limit gets copies of
# its driver, each at the middle of a group of loads taken in order along
# the net's longer side, all fed from the driver's own input. The tree
# keeps its depth, so the insertion delay stays close to what it was.
proc eco_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set changed {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    incr clock_nets
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      utl::warn FLW 30 "Clock net [$net getName] has [llength $loads] loads, but its driver [$inst getName] is no buffer; left as it is"
      continue
    }
    set input_net [[lindex $inputs 0] getNet]
    set input_pin [[[lindex $inputs 0] getMTerm] getName]
    set output_pin [[$driver getMTerm] getName]

    # Loads in order along the longer side of their box
    set points {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend points [list $load $x $y]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 1}]]
    set ys [lsort -integer [lmap p $points {lindex $p 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]

    # The group nearest the driver stays on it
    lassign [eco_center $inst] dx dy
    set chunks {}
    for {set g 0} {$g < $groups} {incr g} {
      lappend chunks [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    }
    set nearest 0
    set best 1e30
    set index 0
    foreach chunk $chunks {
      set cx [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / double([llength $chunk])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / double([llength $chunk])}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    set domain [domain_get $inst]
    set group [$inst getGroup]
    set index 0
    foreach chunk $chunks {
      if {$index == $nearest} {
        incr index
        continue
      }
      set name [$inst getName]_split_$index
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm $input_pin] connect $input_net
      [$copy findITerm $output_pin] connect $copy_net
      foreach point $chunk {
        set load [lindex $point 0]
        $load disconnect
        $load connect $copy_net
      }
      set cx [expr {int([tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / double([llength $chunk]))}]
      set cy [expr {int([tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / double([llength $chunk]))}]
      $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      if {$domain ne ""} {
        domain_set $copy $domain
      }
      if {$group ne "NULL"} {
        $group addInst $copy
      }
      lappend changed $copy
      incr index
    }
    lappend changed $inst
    utl::report "Clock net [$net getName]: [llength $loads] loads on $groups drivers of $size at most ([$master getName])"
  }
  if {$clock_nets == 0} {
    utl::error FLW 33 "No net is typed as a clock net; the clock fanout cannot be read"
  }
  utl::report "Clock nets read for fanout: $clock_nets"
  return $changed
}

# ---------------------------------------------------------------- repeaters

# A buffer that stands far outside the box of the pins it joins (the
# fence's spread along x left some placement repeaters hundreds of microns
# from their nets) goes back to the middle of those pins. Clock buffers and
# port buffers stay.
proc eco_relocate_repeaters {threshold_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$threshold_um * $dbu}]
  set changed {}
  set report {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set property [odb::dbBoolProperty_find $inst port_buffer]
    if {$property ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set clock 0
    foreach net [eco_signal_nets $inst] {
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {$clock || [llength $xs] < 2} {
      continue
    }
    lassign [eco_center $inst] cx cy
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set outside [expr {max(0, [lindex $xs 0] - $cx, $cx - [lindex $xs end])
                       + max(0, [lindex $ys 0] - $cy, $cy - [lindex $ys end])}]
    if {$outside <= $limit} {
      continue
    }
    set mx [lindex $xs [expr {[llength $xs] / 2}]]
    set my [lindex $ys [expr {[llength $ys] / 2}]]
    $inst setLocation [expr {$mx - [$master getWidth] / 2}] [expr {$my - [$master getHeight] / 2}]
    lappend changed $inst
    lappend report [format "  %8.1f um  %s (%s)" [expr {$outside / double($dbu)}] [$inst getName] [$master getName]]
  }
  utl::report "Repeaters over $threshold_um um outside their pins' box, moved to their middle: [llength $changed]"
  foreach line [lrange [lsort -decreasing $report] 0 19] {
    utl::report $line
  }
  return $changed
}

# ---------------------------------------------------------------- sizing

# On every path that still fails after the resizer, a driver whose output
# slew exceeds slew_ns is given the next larger cell of its kind, pass
# after pass. The resizer leaves such drivers (sg13g2_buf_1 repeaters
# driving 130 to 150 fF at 0.7 to 0.95 ns each) on paths that it reports
# as unrepairable.
proc eco_upsize_paths {corner slack_ns slew_ns passes dont_use} {
  set block [ord::get_db_block]
  set changed {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set sized {}
    set paths [find_timing_paths -path_delay max -corner $corner -slack_max $slack_ns \
                 -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        if {[get_property $pin slew_max] <= $slew_ns} {
          continue
        }
        set inst [eco_pin_inst $pin]
        if {$inst eq "NULL" || $inst in $sized || [eco_drives_clock $inst]} {
          continue
        }
        set larger [eco_larger_cell [[$inst getMaster] getName] $dont_use]
        if {$larger eq ""} {
          continue
        }
        replace_cell [$inst getName] $larger
        lappend sized $inst
      }
    }
    utl::report "Upsizing pass $pass: [llength $paths] paths under $slack_ns ns, [llength $sized] drivers over $slew_ns ns made larger"
    lappend changed {*}$sized
    if {![llength $sized]} {
      break
    }
  }
  return $changed
}

# Drivers of pins that still break the slew limit are made larger, up to
# the largest cell of their kind. The pins come from the timer's own
# violator list; a line of it that does not parse stops the round.
proc eco_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 31 "Slew violator line not understood: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc eco_upsize_slew {passes dont_use} {
  set block [ord::get_db_block]
  set changed {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set sized {}
    set pins [eco_slew_violators]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        utl::error FLW 32 "Slew violator $name not found"
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set inst [eco_pin_inst $driver]
          if {$inst eq "NULL" || $inst in $sized || [eco_drives_clock $inst]} {
            continue
          }
          set larger [eco_larger_cell [[$inst getMaster] getName] $dont_use]
          if {$larger ne ""} {
            replace_cell [$inst getName] $larger
            lappend sized $inst
          }
        }
      }
    }
    utl::report "Slew pass $pass: [llength $pins] pins over their limit, [llength $sized] drivers made larger"
    lappend changed {*}$sized
    if {![llength $sized]} {
      break
    }
  }
  return $changed
}

# ---------------------------------------------------------------- parasitics

# Edits made outside the resizer leave its parasitics estimator with nets
# it has not seen change, and the next repair command stops (EST-0104).
# Estimating again and reading the round's parasitics once more gives
# every routed net its extracted values and every new net an estimate.
proc eco_reload_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(FLOW_SPEF_DIR)/route_slow.spef
  read_spef -corner fast $::env(FLOW_SPEF_DIR)/route_fast.spef
}

# ---------------------------------------------------------------- hand-over

# A mode's repair session marks what it changed; the functional round
# routes it with its own changes
proc eco_mark {insts} {
  foreach inst [lsort -unique $insts] {
    if {[odb::dbBoolProperty_find $inst eco_pending] eq "NULL"} {
      odb::dbBoolProperty_create $inst eco_pending 1
    }
  }
}

proc eco_take_marked {} {
  set marked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbBoolProperty_find $inst eco_pending]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
      lappend marked $inst
    }
  }
  return $marked
}

# Cells that are not in the given list keep their place while the
# legalizer runs
proc eco_legalize {keep_free} {
  set free [dict create]
  foreach inst $keep_free {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  backend_legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
