# ============================================================================
# macro_leads_db.tcl : early SRAM clocks measured on a saved database
# ============================================================================

# The clock stage clocks an SRAM with a slow read ahead of the registers
# that capture its read data, through a buffer of its own
# (macro_clock_lead*, flow/clock_skew.tcl), and lists the lead that it
# aimed at in its report. This script measures the lead that the saved
# database gives: for each SRAM clock pin behind such a buffer, the mean
# clock arrival of the capture registers less the arrival at the pin, at
# each corner, with the read data's worst setup slack. It reads the
# extracted parasitics beside the database where they exist, as the clock
# report does, and stops where a lead buffer has no SRAM, an SRAM's read
# data reaches no register, or an arrival is missing.
source scripts/saved_db.tcl
source flow/cts_settings.tcl
source flow/clock_skew.tcl
set database $::env(FLOW_ODB)
set source [saved_db_read 0]

# Arrival of every clk_core sink pin, by corner
set arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
  dict set arrival [get_full_name $pin] [dict map {corner seconds} $corners {sta::time_sta_ui $seconds}]
}
set corners [lsort [dict keys [lindex [dict values $arrival] 0]]]

proc lead_time {pin corner} {
  # Database names escape the brackets that the timer's names carry plain
  set pin [string map {\\ ""} $pin]
  if {![dict exists $::arrival $pin $corner]} {
    utl::error FLW 130 "no clk_core arrival at $pin at the $corner corner"
  }
  return [dict get $::arrival $pin $corner]
}

set block [ord::get_db_block]
set report [open $flow_reports/macro_leads.rpt w]
puts $report "Early SRAM clocks of $database on $source"
set header [format "%-40s %-6s %9s %6s" Macro Pin "Slack" Regs]
foreach corner $corners {
  append header [format " %9s %9s %9s" "Pin $corner" "Capture" "Lead"]
}
puts $report $header
set found 0
foreach inst [$block getInsts] {
  if {![string match macro_clock_lead* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set macros {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    }
  }
  if {![llength $macros]} {
    utl::error FLW 131 "lead buffer [$inst getName] drives no SRAM clock pin"
  }
  foreach iterm $macros {
    set macro [$iterm getInst]
    set name [$macro getName]
    set reads [get_pins -quiet [lmap pattern $cts_macro_read_pins {string cat $name / $pattern}]]
    set capture {}
    foreach path [find_timing_paths -path_delay max -from $reads -group_path_count 1000 -endpoint_path_count 1] {
      set end [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
      set clock_pin [$end findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend capture [skew_pin_name $clock_pin]
      }
    }
    set capture [lsort -unique $capture]
    if {![llength $capture]} {
      utl::error FLW 132 "the read data of $name reaches no register"
    }
    set pin [skew_pin_name $iterm]
    set line [format "%-40s %-6s %9.3f %6d" $name [[$iterm getMTerm] getName] [skew_worst_slack $reads] [llength $capture]]
    foreach corner $corners {
      set times [lmap register $capture {lead_time $register $corner}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set at [lead_time $pin $corner]
      append line [format " %9.3f %9.3f %9.3f" $at $mean [expr {$mean - $at}]]
    }
    puts $report $line
    incr found
  }
}
puts $report "SRAM clock pins behind lead buffers: $found"
close $report
utl::report [exec cat $flow_reports/macro_leads.rpt]
