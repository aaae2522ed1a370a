# ============================================================================
# backend.tcl : session setup and domain upkeep after placement
# ============================================================================

source flow/common.tcl
source flow/domains.tcl

# Both corners are loaded, so that setup is repaired at the slow corner and
# hold at the fast one in the same session. Stages that judge the clock-pin
# slew limit add the typical corner (typ), where that limit applies.
proc backend_read_checkpoint {odb {corners {slow fast}}} {
  define_corners {*}$corners
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach macro $::kit_macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach corner $corners {
    read_liberty -corner $corner [set ::kit_${corner}_lib]
    foreach macro $::kit_macros {
      read_liberty -corner $corner [kit_macro_lib $macro $corner]
    }
  }
  read_db $odb
  set_dont_use $::kit_dont_use
}

# Repair leaves scan_en free, as placement does, so that the scan data
# paths are timed and get hold repair. Paths from scan_en itself are not
# timed, and test_mode is held at 0: every signed-off mode holds both
# constant, and free they send a functional input delay through the reset
# bypasses and scan enables, where repair chased misses of up to 8.7 ns.
proc backend_read_sdc {sdc} {
  flow_read_sdc $sdc
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports scan_en]
}

# The platform's clock wire figure fits short trees on the lower layers.
# Here the trunks run for millimetres on Metal3 to Metal5, and with that
# figure the extracted switched flops came out up to 0.7 ns earlier than
# the tree builder had balanced them for.
proc backend_set_rc {} {
  flow_set_rc
  set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
}

proc backend_write_checkpoint {name} {
  write_db $::flow_out/$name.odb
  write_verilog $::flow_out/$name.v
}

# ============================================================================
# Timing report
# ============================================================================

proc backend_slack {delay scene group} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group $group \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# Setup at the slow corner and hold at both, in the functional mode
# as sign-off reads it (test_mode and scan_en held). Ends the session's
# repair, since the test inputs stay held.
proc backend_report_timing {stage} {
  unset -nocomplain ::flow_test_free
  flow_read_sdc $::env(FLOW_SDC) 0
  set report [open $::flow_reports/timing_$stage.rpt w]
  puts $report [format "%-6s %-6s %-14s %9s %11s %8s" Check Corner Group "WNS (ns)" "TNS (ns)" Failing]
  foreach {check delay scene} {setup max slow hold min fast hold min slow} {
    foreach group {clk_core clk_host asynchronous} {
      lassign [backend_slack $delay $scene $group] wns tns failing
      if {$wns < 1e29} {
        puts $report [format "%-6s %-6s %-14s %9.3f %11.3f %8d" $check $scene $group $wns $tns $failing]
      }
    }
  }
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_reports/electrical_$stage.rpt
  utl::report [exec cat $::flow_reports/timing_$stage.rpt]
}

# ============================================================================
# Domain of new cells
# ============================================================================

proc backend_in_box {inst box} {
  lassign [$inst getLocation] x y
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# Always-on rows run the whole length of their rows, past the fence to the
# next macro halo, so a cell's supply follows the rail it stands on: the
# VDD_AON Metal1 rails as {xMin yMin xMax yMax}
proc backend_aon_rails {} {
  set rails {}
  set net [[ord::get_db_block] findNet [domain_power_net PD_AON]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rails
}

proc backend_on_rails {inst rails} {
  set box [$inst getBBox]
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1
        && (([$box yMin] >= $y0 && [$box yMin] <= $y1) || ([$box yMax] >= $y0 && [$box yMax] <= $y1))} {
      return 1
    }
  }
  return 0
}

# Switched cells are kept off the always-on rows outside the fence, where
# the legalizer would otherwise put them on VDD_AON rails
proc backend_block_aon_rows {} {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion PD_AON] getBoundaries] 0]
  set west [$fence xMin]
  set east [$fence xMax]
  foreach rail [backend_aon_rails] {
    set west [expr {min($west, [lindex $rail 0])}]
    set east [expr {max($east, [lindex $rail 2])}]
  }
  set boxes {}
  if {$west < [$fence xMin]} {
    lappend boxes [list $west [$fence yMin] [$fence xMin] [$fence yMax]]
  }
  if {$east > [$fence xMax]} {
    lappend boxes [list [$fence xMax] [$fence yMin] $east [$fence yMax]]
  }
  foreach box $boxes {
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] eq $box} {
        set found 1
      }
    }
    if {!$found} {
      odb::dbBlockage_create $block {*}$box
      utl::report "Always-on rows outside the fence blocked: $box"
    }
  }
}

# A new cell that feeds always-on logic from an always-on source is
# always-on and goes into the fence. A repeater in front of a clamp is
# switched and leaves the fence southwards. Any other new cell takes the
# domain of the rows it stands on, so that the detailed placer moves none
# of them far. Cells placed for good (antenna diodes, fill) take the
# domain of the rail they stand on.
proc backend_tag_new_cells {{placed 0}} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_AON]
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set untagged {}
  foreach inst [$block getInsts] {
    if {[domain_get $inst] eq ""} {
      lappend untagged $inst
    }
  }

  set decided {}
  set rails [backend_aon_rails]
  foreach inst $untagged {
    if {$placed} {
      lappend decided $inst [expr {[backend_on_rails $inst $rails] ? "PD_AON" : "PD_SW"}]
    } elseif {[domain_source $inst] eq "PD_SW"} {
      lappend decided $inst PD_SW
    } elseif {[domain_feeds_aon $inst] || [backend_in_box $inst $fence]} {
      lappend decided $inst PD_AON
    } else {
      lappend decided $inst PD_SW
    }
  }

  set moved 0
  set aon 0
  foreach {inst domain} $decided {
    domain_set $inst $domain
    if {$placed} {
      incr aon [expr {$domain eq "PD_AON"}]
      continue
    }
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {$domain eq "PD_AON"} {
      $group addInst $inst
      incr aon
      if {![backend_in_box $inst $fence]} {
        set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}]
        set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
        $inst setLocation $x $y
        incr moved
      }
    } elseif {[backend_in_box $inst $fence]} {
      $inst setLocation $x [expr {[$fence yMin] - $height}]
      incr moved
    }
  }
  utl::report "New cells: [llength $untagged], $aon join PD_AON, $moved moved to their domain's rows"
}

# Every placement change ends with the supplies of the new cells and a
# legal placement. Cells that legalization moves far are listed, since a
# clock buffer moved so skews its branch.
proc backend_legalize {} {
  backend_block_aon_rows
  backend_tag_new_cells
  domain_connect_supplies
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
  }
  detailed_placement
  check_placement
  set far {}
  set dbu [$block getDbUnitsPerMicron]
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > 50.0} {
      lappend far [list $distance [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  utl::report "Cells moved over 50 um by legalization: [llength $far]"
  foreach entry [lrange $far 0 9] {
    utl::report [format "  %8.1f um  %s (%s)" {*}$entry]
  }
}
