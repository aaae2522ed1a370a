# ============================================================================
# clock_arrivals.tcl : each register's clock arrival with its head gate
# ============================================================================

# Writes clock_arrivals.tsv into FLOW_REPORTS: for every register clock pin
# of clk_core and clk_host its domain, the latency of its active edge at the
# slow and fast corners (midway between early and late, as the clock report
# and sign-off's port budgets read it), the nearest clock gate above it
# (head gate, or "none") and the cell that drives its clock net. It reads
# the extracted SPEF files beside the database and stops without them, so
# that no figure rests on placement estimates. scripts/clock_arrivals.py
# sums the file by head gate.
source scripts/saved_db.tcl
saved_db_read 1

# The nearest clock gate above a clock net, walking up through repeaters
proc arrivals_head_gate {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[string match *gcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return none
    }
    set net $input
  }
  utl::error FLW 133 "clock walk above [$net getName] did not end within 64 cells"
}

proc arrivals_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return port
}

set out [open $::env(FLOW_REPORTS)/clock_arrivals.tsv w]
puts $out [join {clock pin master domain slow_ns fast_ns head_gate driver} \t]
set rows 0
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach corner {slow fast} {
      if {![dict exists $corners $corner]} {
        utl::error FLW 134 "no $corner latency at [$inst getName]"
      }
    }
    set net [$iterm getNet]
    puts $out [join [list $clock [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [domain_get $inst] [format %.4f [sta::time_sta_ui [dict get $corners slow]]] \
      [format %.4f [sta::time_sta_ui [dict get $corners fast]]] [arrivals_head_gate $net] [arrivals_driver $net]] \t]
    incr rows
  }
}
close $out
utl::report "Clock arrivals: $rows register clock pins written"
