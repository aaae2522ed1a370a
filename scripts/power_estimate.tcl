# ============================================================================
# power_estimate.tcl : power of a database on counted workload activity
# ============================================================================

source flow/backend.tcl

set database        $::env(POWER_DB)
set spef            $::env(POWER_SPEF)
set toggle_file     $::env(POWER_TOGGLES)
set duty_file       $::env(POWER_DUTY)
set least_annotated $::env(POWER_MIN_ANNOTATED)

foreach file [concat $database $spef $toggle_file $duty_file] {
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

set block [ord::get_db_block]

# ============================================================================
# Toggle counts
# ============================================================================

# Verilator writes names that are not plain identifiers with each odd
# character as __0 and two hex digits (u_ring_bank__02ewr_count for
# u_ring_bank.wr_count).
set decode {}
for {set code 32} {$code < 127} {incr code} {
  lappend decode [format "__0%02x" $code] [format %c $code]
  lappend decode [format "__0%02X" $code] [format %c $code]
}

set toggles [dict create]
set other_scopes 0
set stream [open $toggle_file r]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {![regexp {^C '(.*)' (\d+)$} $line -> keys count]
      || ![regexp {\x01o\x02([^\x01]*):[01]->[01](\x01|$)} $keys -> name]
      || ![regexp {\x01h\x02([^\x01]*)} $keys -> scope]} {
    utl::error FLW 102 "Unparsed line in $toggle_file: [string map {\x01 | \x02 =} $line]"
  }
  if {[string trimleft $scope .] ne "power_activity_tb.bench.dut"} {
    incr other_scopes
    continue
  }
  dict incr toggles [string map $decode $name] $count
}
close $stream
if {[dict size $toggles] == 0} {
  utl::error FLW 103 "$toggle_file holds no toggle counts of the netlist."
}

# ============================================================================
# Duty samples
# ============================================================================

set samples 0
set duration_ns 0
set highs [dict create]
set stream [open $duty_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^samples (\d+)$} $line -> samples]} {
    continue
  }
  if {[regexp {^duration_ns ([0-9.]+)$} $line -> duration_ns]} {
    continue
  }
  if {[regexp {^power_activity_tb\.bench\.dut\.(.+)\.duty_(\w+) 0 (\d+)$} $line -> instance port count]} {
    dict set highs $instance/$port $count
  } elseif {[regexp {^power_activity_tb\.port_(\w+) (\d+) (\d+)$} $line -> port bit count]} {
    dict set highs "$port $bit" $count
  } else {
    utl::error FLW 104 "Unparsed line in $duty_file: $line"
  }
}
close $stream
if {$samples == 0 || $duration_ns == 0} {
  utl::error FLW 105 "$duty_file has no sample count or run time."
}
set duration [expr {$duration_ns * 1e-9}]

proc power_unescaped {name} {
  return [string map {\\ {}} $name]
}

proc power_get {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Share of samples in which a net's driver was high
proc power_driver_duty {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set name [power_unescaped [$bterm getName]]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
        set key "$port $bit"
      } else {
        set key "$name 0"
      }
      if {[dict exists $::highs $key]} {
        return [expr {double([dict get $::highs $key]) / $::samples}]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set key [power_unescaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $::highs $key]} {
        return [expr {double([dict get $::highs $key]) / $::samples}]
      }
    }
  }
  return ""
}

proc power_net_toggles {net} {
  set name [power_unescaped [$net getName]]
  if {[dict exists $::toggles $name]} {
    return [dict get $::toggles $name]
  }
  return ""
}

# ============================================================================
# Clock network
# ============================================================================

# Each clock is walked from its port through buffers, inverters and clock
# gates. A gate starts a branch of its own, and a branch ends at the
# registers and at the next gates.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  set instance [sta::sta_to_db_inst $cell]
  if {![[$instance getMaster] isBlock]} {
    dict set register_cells [$instance getName] 1
  }
}

set clock_root   [dict create]
set tree_cells   [dict create]
set branch_cells [dict create]
set branch_registers [dict create]
set gate_parent  [dict create]
set gate_below   [dict create]

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    set queue [list $root {}]
    while {[llength $queue]} {
      set queue [lassign $queue net branch]
      if {[dict exists $clock_root $net]} {
        continue
      }
      dict set clock_root $net $root
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        set name [$instance getName]
        set master [[$instance getMaster] getName]
        if {[string match "sg13g2_*lgcp_*" $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          dict set tree_cells $name 1
          dict set gate_parent $name $branch
          dict lappend gate_below $branch $name
          lappend queue [[$instance findITerm GCLK] getNet] $name
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          dict set tree_cells $name 1
          dict lappend branch_cells $branch $name
          foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet] $branch
            }
          }
        } elseif {[dict exists $register_cells $name]} {
          dict lappend branch_registers $branch $name
        }
      }
    }
  }
}

# ============================================================================
# Activity
# ============================================================================

# Clock nets switch twice for each pulse of their root clock, and are high
# for half of each pulse. Other nets take the share of samples in which
# their driver was high. SRAM outputs have no sampled driver and are taken
# as high half of the time.
set annotated_nets 0
set assumed_duty   0
set uncounted_nets 0
set matched_names  [dict create]
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set count [power_net_toggles $net]
  if {$count eq ""} {
    incr uncounted_nets
    continue
  }
  dict set matched_names [power_unescaped [$net getName]] 1
  if {[dict exists $clock_root $net]} {
    set root_count [power_net_toggles [dict get $clock_root $net]]
    set duty [expr {$root_count > 0 ? min(0.5, 0.5 * $count / $root_count) : 0.0}]
  } else {
    set duty [power_driver_duty $net]
    if {$duty eq ""} {
      set duty 0.5
      incr assumed_duty
    }
  }
  set density [expr {$count / $duration}]
  set pins [$sta_net pin_iterator]
  while {[$pins has_next]} {
    sta::set_power_pin_activity [$pins next] $density $duty
  }
  $pins finish
  incr annotated_nets
}

set unmatched_names [expr {[dict size $toggles] - [dict size $matched_names]}]
if {$unmatched_names > 0.01 * [dict size $toggles]} {
  set examples [lrange [lsort [dict keys [dict remove $toggles {*}[dict keys $matched_names]]]] 0 9]
  utl::error FLW 106 "$unmatched_names of [dict size $toggles] counted nets are not in the database, for example $examples."
}

utl::redirectStringBegin
report_activity_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set file [open $flow_reports/annotation.txt w]
puts -nonewline $file $annotation
close $file

if {![regexp -line {^input\s+(\d+)$} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  utl::error FLW 107 "No unannotated count in the activity annotation report."
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  utl::error FLW 108 "The activity annotation report counts no pins."
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

# ============================================================================
# Power by group
# ============================================================================

set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
if {[llength $values] != 4 * [llength $groups]} {
  utl::error FLW 109 "Design power returned [llength $values] values, expected [expr {4 * [llength $groups]}]."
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

set file [open $flow_reports/groups.tsv w]
puts $file [join {group internal_mw switching_mw leakage_mw total_mw} \t]
foreach group {clock sequential combinational macro total} {
  puts $file [join [list $group [power_mw $power $group internal] [power_mw $power $group switching] \
    [power_mw $power $group leakage] [power_mw $power $group total]] \t]
}
close $file

# ============================================================================
# Power by instance and unit
# ============================================================================

# An instance is sorted into a group as the tool sorts it: macros, then
# cells of the clock network, then registers, then the rest. The group
# sums are held to the tool's own figures below.
set instance_power [dict create]
set units [dict create]
set sums  [dict create]
set file [open $flow_reports/instances.tsv w]
puts $file [join {instance cell group internal_w switching_w leakage_w total_w} \t]
foreach cell [get_cells *] {
  set instance [sta::sta_to_db_inst $cell]
  set master [$instance getMaster]
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    continue
  }
  set name [$instance getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $tree_cells $name]} {
    set group clock
  } elseif {[dict exists $register_cells $name]} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  dict set instance_power $name $total
  set plain [power_unescaped $name]
  if {![regexp {^([^.]+)\.} $plain -> unit]} {
    set unit "top level"
  }
  set entry [power_get $units $unit {}]
  dict incr entry cells
  foreach part {internal switching leakage} {
    dict set entry $part [expr {[power_get $entry $part 0.0] + [set $part]}]
  }
  dict set entry $group [expr {[power_get $entry $group 0.0] + $total}]
  dict set units $unit $entry
  dict set sums $group [expr {[power_get $sums $group 0.0] + $total}]
  puts $file [join [list $plain [$master getName] $group \
    [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage] [format %.6e $total]] \t]
}
close $file

foreach group {clock sequential combinational macro} {
  set sum [expr {1e3 * [power_get $sums $group 0.0]}]
  set tool [dict get $power $group total]
  if {abs($sum - $tool) > 0.001 * max(1.0, abs($tool))} {
    utl::error FLW 110 "The $group cells sum to [format %.3f $sum] mW against the tool's [format %.3f $tool] mW."
  }
}

set rows {}
dict for {unit entry} $units {
  set unit_total 0.0
  foreach part {internal switching leakage} {
    set unit_total [expr {$unit_total + [power_get $entry $part 0.0]}]
  }
  lappend rows [list $unit $entry $unit_total]
}
set file [open $flow_reports/units.tsv w]
puts $file [join {unit cells clock_mw sequential_mw combinational_mw macro_mw leakage_mw total_mw} \t]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row unit entry unit_total
  set line [list $unit [dict get $entry cells]]
  foreach group {clock sequential combinational macro leakage} {
    lappend line [format %.3f [expr {1e3 * [power_get $entry $group 0.0]}]]
  }
  lappend line [format %.3f [expr {1e3 * $unit_total}]]
  puts $file [join $line \t]
}
close $file

# ============================================================================
# Clock gates
# ============================================================================

proc power_sum {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [power_get $::instance_power $name 0.0]}]
  }
  return [expr {1e3 * $sum}]
}

set file [open $flow_reports/clock_gates.tsv w]
puts $file [join {instance unit registers enable_high gclk_per_clk gates_below tree_cells tree_mw registers_mw} \t]
set gate_rows {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set instance [sta::sta_to_db_inst $cell]
  set name [$instance getName]
  set gate [power_unescaped $name]
  if {![dict exists $gate_parent $name]} {
    utl::error FLW 111 "Clock gate $gate is on no clock branch."
  }
  if {![regexp {^([^.]+)\.} $gate -> unit]} {
    set unit "top level"
  }
  set enable_duty [power_driver_duty [[$instance findITerm GATE] getNet]]
  if {$enable_duty eq ""} {
    utl::error FLW 112 "The enable of $gate has no sampled driver."
  }
  set clock_count [power_net_toggles [[$instance findITerm CLK] getNet]]
  set gated_count [power_net_toggles [[$instance findITerm GCLK] getNet]]
  if {$clock_count eq "" || $gated_count eq ""} {
    utl::error FLW 113 "The clock nets of $gate have no toggle counts."
  }
  set registers [power_get $branch_registers $name {}]
  set cells [power_get $branch_cells $name {}]
  lappend gate_rows [join [list $gate $unit [llength $registers] [format %.4f $enable_duty] \
    [format %.4f [expr {$clock_count > 0 ? double($gated_count) / $clock_count : 0.0}]] \
    [llength [power_get $gate_below $name {}]] [llength $cells] \
    [format %.3f [power_sum $cells]] [format %.3f [power_sum $registers]]] \t]
}
puts $file [join [lsort $gate_rows] \n]
close $file

# ============================================================================
# Report and summary
# ============================================================================

set report [open $flow_reports/power.rpt w]
puts $report "Power of $database"
puts $report "Parasitics: $parasitics"
puts $report "Activity:   $toggle_file, $duty_file ($samples clk_core samples, [format %.3f [expr {$duration_ns * 1e-6}]] ms)"
puts $report "Nets:       $annotated_nets annotated, $uncounted_nets without counts, $assumed_duty with duty 0.5 assumed, $unmatched_names counted names not in the database, $other_scopes counts outside the netlist"
puts $report "Annotated:  [format %.2f $annotated_pct] % of $pins pins"
puts $report ""
puts $report [exec column -t -s \t $flow_reports/groups.tsv]
puts $report ""
puts $report [exec column -t -s \t $flow_reports/units.tsv]
puts $report ""
close $report
report_power -digits 6 >> $flow_reports/power.rpt

set summary [format "Power estimate: total %s mW (clock %s, sequential %s, combinational %s, macro %s, leakage %s mW), annotated %.2f %% of %d pins, %s" \
  [power_mw $power total total] [power_mw $power clock total] [power_mw $power sequential total] \
  [power_mw $power combinational total] [power_mw $power macro total] [power_mw $power total leakage] \
  $annotated_pct $pins $parasitics]

# A low share means the counts and the netlist disagree on names, and the
# unannotated pins would fall back to the tool's default activity.
set file [open $flow_reports/power.rpt a]
puts $file ""
if {$annotated_pct < $least_annotated} {
  puts $file "FAIL $summary"
  close $file
  utl::error FLW 114 "The counts annotate [format %.2f $annotated_pct] % of $pins pins, under $least_annotated %, see $flow_reports/annotation.txt."
}
puts $file $summary
close $file
utl::report $summary
