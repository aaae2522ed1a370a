# ============================================================================
# eco1_paths.tcl : hold endpoints of one mode under the ECO's target
# ============================================================================

source flow/backend.tcl
source eco/eco1_settings.tcl

backend_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)

# The mode as sign-off reads it, test inputs held; one session a mode,
# since a port's input delay with a reference pin cannot be unset
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_MODE_SDC) 0
read_spef -corner slow $::env(FLOW_SPEF)_slow.spef
read_spef -corner fast $::env(FLOW_SPEF)_fast.spef

set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
set limit [expr {$eco1_hold_target + $eco1_hold_margin}]

# ---------------------------------------------------------------- worst slack
set report [open $flow_reports/slack_$mode.rpt w]
puts $report [format "%-6s %-6s %-6s %9s" Mode Check Corner "WNS (ns)"]
foreach {check delay corner} {setup max slow setup max fast hold min fast hold min slow} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $report [format "%-6s %-6s %-6s %9.3f" $mode $check $corner $worst]
}
close $report
utl::report [exec cat $flow_reports/slack_$mode.rpt]

# ---------------------------------------------------------------- endpoints
# Each endpoint under the limit at the fast corner, with its worst setup
# slack at the slow corner. A new path search frees the path ends of the
# one before, so the endpoints are read out first.
set ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $limit \
                -group_path_count 100000 -endpoint_path_count 1] {
  set points [get_property $path points]
  lappend ends [list [get_property [lindex $points end] pin] [get_property $path slack] \
    [get_full_name [get_property [lindex $points 0] pin]]]
}
set list [open $flow_out/hold_$mode.txt w]
foreach end $ends {
  lassign $end pin slack start
  set setup_slack 1e30
  foreach path [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  puts $list [format "%s %.4f %.4f %s" [get_full_name $pin] $slack $setup_slack $start]
}
close $list
utl::report "Hold endpoints under $limit ns at the fast corner in $mode:"
utl::report [exec cat $flow_out/hold_$mode.txt]
