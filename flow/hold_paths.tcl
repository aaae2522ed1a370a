# ============================================================================
# hold_paths.tcl : hold of one mode at both corners, extracted
# ============================================================================

source flow/backend.tcl
source flow/diodes_settings.tcl

backend_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)

# One session a mode, since a port's input delay with a reference pin
# cannot be unset. The mode is read as sign-off reads it, test inputs held.
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_MODE_SDC) 0
read_spef -corner slow $::env(FLOW_SPEF_DIR)/route_slow.spef
read_spef -corner fast $::env(FLOW_SPEF_DIR)/route_fast.spef
set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]

# ============================================================================
# Worst slack
# ============================================================================

set report [open $flow_reports/slack_$mode.rpt w]
puts $report [format "%-6s %-6s %-6s %9s" Mode Check Corner "WNS (ns)"]
foreach {check delay corner} {setup max slow setup max fast hold min fast hold min slow} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst >= 1e29} {
    close $report
    utl::error FLW 52 "No $check path timed at the $corner corner in $mode"
  }
  set worst_slack($check,$corner) $worst
  puts $report [format "%-6s %-6s %-6s %9.4f" $mode $check $corner $worst]
}
close $report
utl::report [exec cat $flow_reports/slack_$mode.rpt]

# ============================================================================
# Endpoints near the target
# ============================================================================

# Each endpoint under the target and margin at either corner, with its
# least hold slack over the two, its worst setup slack at the slow corner
# and its hold slack at each corner. The slow corner is read too since a late leaf (the leaves
# stage's repeaters) can leave its least hold there. A new path search
# frees the path ends of the one before, so the endpoints are read out
# first.
set limit [expr {$diodes_hold_target + $diodes_hold_margin}]
set hold_slack [dict create]
set hold_start [dict create]
set hold_pin [dict create]
set corner_slack [dict create fast [dict create] slow [dict create]]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path points]
    set pin [get_property [lindex $points end] pin]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    dict set corner_slack $corner $name $slack
    if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
      dict set hold_slack $name $slack
      dict set hold_start $name [get_full_name [get_property [lindex $points 0] pin]]
      dict set hold_pin $name $pin
    }
  }
}
set ends {}
dict for {name slack} $hold_slack {
  lappend ends [list [dict get $hold_pin $name] $name $slack [dict get $hold_start $name]]
}

set list [open $flow_out/hold_$mode.txt w]
set missed {}
foreach end $ends {
  lassign $end pin name slack start
  set setup_slack 1e30
  foreach path [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  # Each corner's hold slack, or '-' where the endpoint is not under the
  # limit at that corner; the pads are counted from them
  set by_corner {}
  foreach corner {fast slow} {
    if {[dict exists $corner_slack $corner $name]} {
      lappend by_corner [format %.4f [dict get $corner_slack $corner $name]]
    } else {
      lappend by_corner -
    }
  }
  puts $list [format "%s %.4f %.4f %s %s %s" $name $slack $setup_slack $start {*}$by_corner]
  if {$slack < $diodes_hold_target} {
    lappend missed [format "%s (%.4f ns)" $name $slack]
  }
}
close $list
utl::report "Hold endpoints under $limit ns at the fast or slow corner in $mode: [llength $ends]"
utl::report [exec cat $flow_out/hold_$mode.txt]

# The reading after the pads must meet both targets
if {[info exists ::env(FLOW_HOLD_CHECK)]} {
  set failures {}
  if {[llength $missed]} {
    lappend failures "hold under $diodes_hold_target ns at [llength $missed] endpoints: [join $missed {, }]"
  }
  if {$worst_slack(setup,slow) < $diodes_setup_target} {
    lappend failures "slow setup [format %.4f $worst_slack(setup,slow)] ns, under $diodes_setup_target ns"
  }
  if {[llength $failures]} {
    utl::error FLW 53 "Targets missed in $mode: [join $failures {; }]"
  }
  utl::report "Targets met in $mode: fast hold [format %.4f $worst_slack(hold,fast)] ns, slow hold [format %.4f $worst_slack(hold,slow)] ns, slow setup [format %.4f $worst_slack(setup,slow)] ns"
}
