# ============================================================================
# cts_fault.tcl : clock-stage database with one leaf cut off
# ============================================================================

source flow/backend.tcl
source flow/cts_settings.tcl
source flow/clock_balance.tcl

backend_read_checkpoint $::env(FLOW_ODB)
set block [ord::get_db_block]

# The first leaf of the switched tree loses every sink, so its buffer
# drives nothing
set leaf ""
set pending [list [[$block findBTerm clk_core] getNet]]
while {$leaf eq "" && [llength $pending]} {
  set pending [lassign $pending net]
  set registers {}
  foreach iterm [clock_input_loads $net] {
    set inst [$iterm getInst]
    if {[clock_is_register $inst] && [domain_get $inst] eq "PD_SW"} {
      lappend registers $iterm
    } elseif {[clock_is_gate $inst] || [clock_is_repeater $inst]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
  if {[llength $registers] && [clock_is_repeater [clock_net_driver $net]]} {
    set leaf $net
  }
}
if {$leaf eq ""} {
  utl::error CHK 30 "no switched register leaf found"
}
set count 0
foreach iterm [clock_input_loads $leaf] {
  $iterm disconnect
  incr count
}
utl::report "Fault: $count sinks of [$leaf getName] disconnected from [[clock_net_driver $leaf] getName]"

clock_check_unloaded
