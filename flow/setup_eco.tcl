# ============================================================================
# setup_eco.tcl : setup paths under the target, read as sign-off reads them
# ============================================================================

# The port budgets count from the mean clock arrival at the port
# registers (at_mean_arrival in the SDC), which the SDC takes when it is
# read. The stages before this one read the SDC ahead of the extracted
# parasitics, so their port paths count from an estimated mean; sign-off
# reads the extraction first. In run 43 the shift mode's reset crossing
# read +0.194 ns in the diodes stage's check and +0.074 ns in sign-off,
# the mean being 0.121 ns later on the extraction. This stage reads each
# mode with the extraction loaded before the SDC, as sign-off does, and
# runs in three steps (FLOW_SETUP_STEP):
#   list   one session a mode: the drivers on slow-corner setup paths under
#          the target and margin whose output slew is over eco_path_slew
#   edit   each listed driver is made larger, or, where the kit has no
#          larger cell, gets an sg13g2_buf_4 beside it that takes over its
#          loads, where the fast-corner hold through it keeps 0.25 ns; only
#          the changed cells move and only their nets are routed again
#   check  one session a mode on the extraction of the result: setup and
#          hold targets of the diodes stage, and no pin over its slew limit

source flow/backend.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco_fixes.tcl
source flow/driver_buffer.tcl
source flow/parasitics.tcl
source flow/diodes_settings.tcl
set_thread_count $eco_threads

# Margin over the setup target under which a path's drivers are listed
set setup_eco_margin      0.030
set setup_eco_buffer      sg13g2_buf_4
set setup_eco_hold_floor  0.250

set step $::env(FLOW_SETUP_STEP)
backend_read_checkpoint $::env(FLOW_ODB) {slow fast}
domain_read_upf $::env(FLOW_UPF)
set ::clock_tree_built 1
backend_set_rc
set block [ord::get_db_block]

# Extraction first, then the mode, as sign-off reads them
proc setup_eco_read {sdc spef_dir} {
  read_spef -corner slow $spef_dir/route_slow.spef
  read_spef -corner fast $spef_dir/route_fast.spef
  flow_read_sdc $sdc 0
}

proc setup_eco_worst {delay scene} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst >= 1e29} {
    utl::error FLW 141 "No $delay path timed at the $scene corner"
  }
  return $worst
}

# ============================================================================
# list
# ============================================================================

if {$step eq "list"} {
  setup_eco_read $::env(FLOW_MODE_SDC) $::env(FLOW_SPEF_DIR)
  set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
  set limit [expr {$diodes_setup_target + $setup_eco_margin}]
  set drivers {}
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $limit \
               -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] <= $eco_path_slew} {
        continue
      }
      set inst [eco_pin_inst $pin]
      if {$inst eq "NULL" || [eco_drives_clock $inst]} {
        continue
      }
      lappend drivers [get_full_name $pin]
    }
  }
  set drivers [lsort -unique $drivers]
  set file [open $flow_out/drivers_$mode.txt w]
  foreach name $drivers {
    puts $file $name
  }
  close $file
  utl::report "Setup paths under $limit ns in $mode: [llength $paths]; drivers over $eco_path_slew ns on them: [llength $drivers]"
  foreach name $drivers {
    utl::report "Listed driver in $mode: $name"
  }
  exit
}

# ============================================================================
# edit
# ============================================================================

if {$step eq "edit"} {
  setup_eco_read $::env(FLOW_SDC) $::env(FLOW_SPEF_DIR)
  set names {}
  foreach file [glob -nocomplain $::env(FLOW_SETUP_LIST)/drivers_*.txt] {
    set handle [open $file]
    lappend names {*}[split [string trim [read $handle]] \n]
    close $handle
  }
  set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
  set changed {}
  global_route -start_incremental
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      utl::error FLW 142 "Listed driver $name not found"
    }
    set inst [eco_pin_inst $driver]
    set larger [eco_larger_cell [[$inst getMaster] getName] $::kit_dont_use]
    if {$larger ne ""} {
      replace_cell [$inst getName] $larger
      lappend changed $inst
      utl::report "Setup driver made larger: [$inst getName] ($larger)"
      continue
    }
    set buffer [driver_buffer $driver $setup_eco_buffer $setup_eco_hold_floor setup_buf Setup]
    if {$buffer ne ""} {
      lappend changed $buffer
    }
  }

  set nets {}
  if {[llength $changed]} {
    eco_legalize $changed
    foreach inst $changed {
      lappend nets {*}[eco_signal_nets $inst]
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $flow_reports/congestion_setup.rpt
  set failures {}
  if {[llength $nets]} {
    detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
    if {[check_antennas]} {
      repair_antennas $route_antenna_cell -iterations $route_antenna_rounds -ratio_margin $route_antenna_margin
      backend_tag_new_cells 1
      domain_connect_supplies
      detailed_route -output_drc $flow_reports/route_drc.rpt -verbose 1
    }
    set handle [open $flow_reports/route_drc.rpt]
    set route_violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    utl::report "Detailed route violations left: $route_violations"
    if {$route_violations} {
      lappend failures "$route_violations violations of the detailed router, see $flow_reports/route_drc.rpt"
    }
  }
  utl::report "Setup drivers changed: [llength $changed]; nets routed again: [llength $nets]"
  if {[check_antennas -report_file $flow_reports/antenna.rpt]} {
    lappend failures "antenna violations of the router's rule, see $flow_reports/antenna.rpt"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    lappend failures "nets without wire: [join $unrouted {, }]"
  }
  if {[llength $failures]} {
    utl::error FLW 145 "Setup stage failed:\n[join $failures \n]"
  }
  backend_write_checkpoint 8_setup
  exit
}

# ============================================================================
# check
# ============================================================================

if {$step eq "check"} {
  setup_eco_read $::env(FLOW_MODE_SDC) $::env(FLOW_SPEF_DIR)
  set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
  set setup [setup_eco_worst max slow]
  set fast [setup_eco_worst min fast]
  set slow [setup_eco_worst min slow]
  set slew [llength [eco_slew_violators]]
  utl::report [format "Setup stage check in %s: setup %.4f ns slow, hold %.4f ns fast, %.4f ns slow, %d pins over their slew limit" \
                 $mode $setup $fast $slow $slew]
  set failures {}
  if {$setup < $diodes_setup_target} {
    lappend failures "slow setup [format %.4f $setup] ns, under $diodes_setup_target ns"
  }
  if {min($fast, $slow) < $diodes_hold_target} {
    lappend failures "hold [format %.4f [expr {min($fast, $slow)}]] ns, under $diodes_hold_target ns"
  }
  if {$slew} {
    lappend failures "$slew pins over their slew limit"
  }
  if {[llength $failures]} {
    utl::error FLW 146 "Targets missed in $mode: [join $failures {; }]"
  }
  exit
}

utl::error FLW 140 "Unknown setup stage step '$step'"
