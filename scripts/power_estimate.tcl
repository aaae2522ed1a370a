# ============================================================================
# power_estimate.tcl : power of a database on simulated activity
# ============================================================================

source flow/backend.tcl

set database $::env(POWER_DB)
set spef     $::env(POWER_SPEF)
set saif     $::env(POWER_SAIF)
set scope    $::env(POWER_SCOPE)
set least_annotated $::env(POWER_MIN_ANNOTATED)

foreach file [concat $database $spef $saif] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 101 "Power input $file is missing or empty."
  }
}

# ============================================================================
# Database, constraints and parasitics
# ============================================================================

flow_read_checkpoint $database
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC) 0
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted parasitics ([file tail $spef])"
} else {
  backend_set_rc
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $scope $saif

utl::redirectStringBegin
report_activity_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

set file [open $flow_reports/unannotated.txt w]
puts -nonewline $file $annotation
close $file

if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  utl::error FLW 102 "No unannotated count in the activity annotation report."
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  utl::error FLW 103 "The activity annotation report counts no pins."
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

# ============================================================================
# Design power by group
# ============================================================================

set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
if {[llength $values] != 4 * [llength $groups]} {
  utl::error FLW 104 "Design power returned [llength $values] values, expected [expr {4 * [llength $groups]}]."
}
foreach group $groups {
  set values [lassign $values internal switching leakage total]
  foreach part {internal switching leakage total} {
    dict set power $group $part [expr {1e3 * [set $part]}]
  }
}

proc power_mw {power group part} {
  return [format %.3f [dict get $power $group $part]]
}

set report [open $flow_reports/power.rpt w]
puts $report "Power of $database"
puts $report "Parasitics: $parasitics"
puts $report "Activity:   $saif, scope $scope"
puts $report "Annotated:  [format %.2f $annotated_pct] % of $pins pins from the SAIF"
puts $report ""
puts $report [format "%-15s %12s %12s %12s %12s" Group "Internal mW" "Switching mW" "Leakage mW" "Total mW"]
foreach group {clock sequential combinational macro pad total} {
  puts $report [format "%-15s %12s %12s %12s %12s" $group \
    [power_mw $power $group internal] [power_mw $power $group switching] \
    [power_mw $power $group leakage] [power_mw $power $group total]]
}
puts $report ""
close $report
report_power -digits 6 >> $flow_reports/power.rpt

# ============================================================================
# Power by instance
# ============================================================================

set file [open $flow_reports/instances.tsv w]
puts $file [join {instance cell internal_w switching_w leakage_w total_w} \t]
set modelled [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![dict exists $modelled $cell]} {
    dict set modelled $cell [expr {[get_lib_cells -quiet */$cell] ne ""}]
  }
  if {![dict get $modelled $cell]} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $file [join [list [get_full_name $inst] $cell \
    [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage] [format %.6e $total]] \t]
}
close $file

# ============================================================================
# Clock gates
# ============================================================================

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}

# Registers behind a net, through buffers and inverters, not through
# another gate
proc power_gated_registers {net registers} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[dict exists $registers [$inst getName]] && ![regexp {gcp_1$} $cell]} {
        incr count
      }
    }
  }
  return $count
}

set file [open $flow_reports/clock_gates.tsv w]
puts $file [join {instance cell enable_net enable_high gclk_per_clk registers} \t]
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_1" *]
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_full_name [get_nets -of_objects [get_pins $name/GATE]]]
  lassign [get_property [get_pins $name/GATE] activity] - enable_duty
  lassign [get_property [get_pins $name/CLK] activity] clock_density
  lassign [get_property [get_pins $name/GCLK] activity] gated_density
  set ratio [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
  set output [[sta::sta_to_db_inst $gate] findITerm GCLK]
  set count [power_gated_registers [$output getNet] $registers]
  puts $file [join [list $name [get_property $gate ref_name] $enable \
    [format %.4f $enable_duty] [format %.4f $ratio] $count] \t]
}
close $file
utl::report [exec cat $flow_reports/clock_gates.tsv]

# ============================================================================
# Summary
# ============================================================================

set summary [format "Power estimate: total %s mW, internal %s, switching %s, leakage %s, clock %s, sequential %s, combinational %s, macro %s mW, annotated %.2f %% of %d pins" \
  [power_mw $power total total] [power_mw $power total internal] [power_mw $power total switching] \
  [power_mw $power total leakage] [power_mw $power clock total] [power_mw $power sequential total] \
  [power_mw $power combinational total] [power_mw $power macro total] $annotated_pct $pins]
# A low share means the SAIF and the netlist disagree on names or scope,
# and the unannotated pins would fall back to the default input activity.
set file [open $flow_reports/power.rpt a]
puts $file ""
if {$annotated_pct < $least_annotated} {
  puts $file "FAIL $summary"
  close $file
  utl::report [join [lrange [split $annotation \n] 0 20] \n]
  utl::error FLW 105 "The SAIF annotates [format %.2f $annotated_pct] % of $pins pins, under $least_annotated %, see $flow_reports/unannotated.txt."
}
puts $file $summary
close $file
utl::report $summary
