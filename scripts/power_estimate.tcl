# ============================================================================
# power_estimate.tcl : power of a database on counted workload activity
# ============================================================================

source flow/backend.tcl

set database        $::env(POWER_DB)
set spef            $::env(POWER_SPEF)
set toggle_file     $::env(POWER_TOGGLES)
set duty_file       $::env(POWER_DUTY)
set names_file      $::env(POWER_NAMES)
set least_annotated $::env(POWER_MIN_ANNOTATED)

foreach file [concat $database $spef $toggle_file $duty_file $names_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 101 "Power input $file is missing or empty."
  }
}

# ============================================================================
# Database, constraints and parasitics
# ============================================================================

# The slow corner is read, because the sign-off power check runs at the
# corner of the specification's limits (slow_1p08V_125C), not at typical.
flow_read_checkpoint $database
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

# Verilator writes the netlist's escaped names with each odd character as
# __0 and two hex digits (u_ring_bank__02ewr_count for u_ring_bank.wr_count,
# ___05F for the second of two underscores).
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

set stream [open $names_file r]
set net_names [split [string trimright [read $stream] \n] \n]
close $stream

set samples 0
set cycles 0
set duration_ns 0
set counts {}
set stream [open $duty_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^samples (\d+)$} $line -> samples]} {
    continue
  }
  if {[regexp {^cycles (\d+)$} $line -> cycles]} {
    continue
  }
  if {[regexp {^duration_ns ([0-9.]+)$} $line -> duration_ns]} {
    continue
  }
  if {![regexp {^\d+$} $line]} {
    utl::error FLW 104 "Unparsed line in $duty_file: $line"
  }
  lappend counts $line
}
close $stream
if {$samples == 0 || $duration_ns == 0} {
  utl::error FLW 105 "$duty_file has no sample count or run time."
}
if {[llength $counts] != [llength $net_names]} {
  utl::error FLW 115 "$duty_file holds [llength $counts] counts for [llength $net_names] nets of $names_file."
}
set highs [dict create]
foreach name $net_names count $counts {
  dict set highs $name $count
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

proc power_net_duty {net} {
  set name [power_unescaped [$net getName]]
  if {[dict exists $::highs $name]} {
    return [expr {double([dict get $::highs $name]) / $::samples}]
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
# they were high.
set annotated_nets 0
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
  set duty [power_net_duty $net]
  if {[dict exists $clock_root $net]} {
    set root_count [power_net_toggles [dict get $clock_root $net]]
    set duty [expr {$root_count > 0 ? min(0.5, 0.5 * $count / $root_count) : 0.0}]
  } elseif {$duty eq ""} {
    utl::error FLW 116 "Net [$net getName] has toggle counts but no duty samples."
  }
  set density [expr {$count / $duration}]
  set pins [$sta_net pin_iterator]
  while {[$pins has_next]} {
    sta::set_power_pin_activity [$pins next] $density $duty
  }
  $pins finish
  if {[get_ports -quiet [get_name $sta_net]] ne ""} {
    sta::set_power_pin_activity [sta::find_pin [get_name $sta_net]] $density $duty
  }
  incr annotated_nets
}

utl::redirectStringBegin
report_activity_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set file [open $flow_reports/annotation.txt w]
puts -nonewline $file $annotation
close $file

# Every source line but the unannotated one counts as annotated
set annotated 0
set unannotated ""
foreach {line source pins} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  if {$source eq "unannotated"} {
    set unannotated $pins
  } else {
    incr annotated $pins
  }
}
if {$unannotated eq ""} {
  utl::error FLW 107 "No unannotated count in the activity annotation report."
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  utl::error FLW 108 "The activity annotation report counts no pins."
}
set annotated_pct [expr {100.0 * $annotated / $pins}]

# A low share means that counts and netlist disagree on names, and the
# unannotated pins would fall back to the tool's default activity.
if {$annotated_pct < $least_annotated} {
  utl::error FLW 114 "The counts annotate [format %.2f $annotated_pct] % of $pins pins, under $least_annotated %,\
    see $flow_reports/annotation.txt."
}

set unmatched_names [expr {[dict size $toggles] - [dict size $matched_names]}]
if {$unmatched_names > 0.01 * [dict size $toggles]} {
  set examples [lrange [lsort [dict keys [dict remove $toggles {*}[dict keys $matched_names]]]] 0 9]
  utl::error FLW 106 "$unmatched_names of [dict size $toggles] counted nets are not in the database, for example $examples."
}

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
#
# A unit is a top-level instance of the RTL, found from the register names.
# Tree cells belong to the unit of the gate that drives their branch, or to
# the clock tree where no gate does. Other cells that the flow added outside
# every unit (port and hold buffers, tie cells) belong to the top level.
set unit_names [dict create]
dict for {name flag} $register_cells {
  if {[regexp {^([^.]+)\.} [power_unescaped $name] -> unit]} {
    dict set unit_names $unit 1
  }
}

proc power_unit {name} {
  if {[regexp {^([^.]+)\.} [power_unescaped $name] -> unit] && [dict exists $::unit_names $unit]} {
    return $unit
  }
  return ""
}

set tree_unit [dict create]
dict for {gate cells} $branch_cells {
  set unit [expr {$gate eq "" ? "clock tree" : [power_unit $gate]}]
  if {$unit eq ""} {
    set unit "clock tree"
  }
  foreach cell $cells {
    dict set tree_unit $cell $unit
  }
}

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
  set unit [power_unit $name]
  if {[dict exists $tree_unit $name]} {
    set unit [dict get $tree_unit $name]
  } elseif {$unit eq ""} {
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

# Registers of a branch and of every branch below it
proc power_registers_below {gate} {
  set count [llength [power_get $::branch_registers $gate {}]]
  foreach child [power_get $::gate_below $gate {}] {
    incr count [power_registers_below $child]
  }
  return $count
}

# The enable is the GATE pin, sampled once a cycle. The ratio of gated to
# input clock pulses comes from the toggle counts and is exact.
set gate_rows {}
set kinds [dict create]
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
  set kind [expr {[string match "*.u_icg" $gate] ? "rtl" : "inferred"}]
  set enable_duty [power_net_duty [[$instance findITerm GATE] getNet]]
  if {$enable_duty eq ""} {
    utl::error FLW 112 "The enable of $gate has no duty samples."
  }
  set clock_net [[$instance findITerm CLK] getNet]
  set clock_count [power_net_toggles $clock_net]
  set gated_count [power_net_toggles [[$instance findITerm GCLK] getNet]]
  set root_count  [power_net_toggles [dict get $clock_root $clock_net]]
  if {$clock_count eq "" || $gated_count eq "" || $root_count eq ""} {
    utl::error FLW 113 "The clock nets of $gate have no toggle counts."
  }
  set registers [power_get $branch_registers $name {}]
  set cells [power_get $branch_cells $name {}]
  set parent [power_unescaped [dict get $gate_parent $name]]
  dict lappend kinds $kind [list [llength $registers] $enable_duty]
  lappend gate_rows [list $unit $gate $kind [expr {$parent eq "" ? "-" : $parent}] [llength $registers] \
    [power_registers_below $name] [format %.4f $enable_duty] \
    [format %.4f [expr {$clock_count > 0 ? double($gated_count) / $clock_count : 0.0}]] \
    [format %.4f [expr {$root_count > 0 ? double($clock_count) / $root_count : 0.0}]] \
    [llength $cells] [format %.3f [power_sum $cells]] [format %.3f [power_sum $registers]]]
}
if {[llength $gate_rows] == 0} {
  utl::error FLW 117 "The database holds no clock gate."
}

set file [open $flow_reports/clock_gates.tsv w]
puts $file [join {unit gate kind parent registers registers_below enable_duty gclk_per_clk clk_per_root \
  tree_cells tree_mw registers_mw} \t]
foreach row [lsort -index 1 [lsort -index 0 $gate_rows]] {
  puts $file [join $row \t]
}
close $file

# Registers are counted once, at the nearest gate above them
set all_registers [dict size $register_cells]
set file [open $flow_reports/clock_gates_summary.txt w]
puts $file [format "%-10s %6s %10s %8s %14s" Gates Count Registers Share "Mean duty"]
foreach kind {inferred rtl} {
  set gates 0
  set gated 0
  set weighted 0.0
  foreach pair [power_get $kinds $kind {}] {
    lassign $pair registers duty
    incr gates
    incr gated $registers
    set weighted [expr {$weighted + $registers * $duty}]
  }
  set mean [expr {$gated > 0 ? $weighted / $gated : 0.0}]
  puts $file [format "%-10s %6d %10d %7.1f%% %14.4f" $kind $gates $gated \
    [expr {100.0 * $gated / $all_registers}] $mean]
}
puts $file "Registers in all: $all_registers. Registers are those a gate clocks with no other gate between."
puts $file "Mean duty is the share of cycles with the enable high, weighted by those registers."
close $file

# ============================================================================
# Report and summary
# ============================================================================

set report [open $flow_reports/power.rpt w]
puts $report "Power of $database"
puts $report "Corner:     slow_1p08V_125C"
puts $report "Parasitics: $parasitics"
puts $report "Estimate of this database alone: cells that later stages add or resize are not in it."
puts $report "Activity:   $toggle_file, $duty_file ($cycles clk_core cycles, $samples duty samples,\
  [format %.3f [expr {$duration_ns * 1e-6}]] ms)"
puts $report "Nets:       $annotated_nets annotated, $uncounted_nets without counts,\
  $unmatched_names counted names not in the database, $other_scopes counts outside the netlist"
puts $report "Annotated:  [format %.2f $annotated_pct] % of $pins pins"
puts $report ""
puts $report [exec column -t -s \t $flow_reports/groups.tsv]
puts $report ""
puts $report [exec column -t -s \t $flow_reports/units.tsv]
puts $report ""
puts $report [exec cat $flow_reports/clock_gates_summary.txt]
puts $report ""
close $report
report_power -digits 6 >> $flow_reports/power.rpt

set summary [format "Power estimate: total %s mW (clock %s, sequential %s, combinational %s, macro %s, leakage %s mW;\
  internal %s, switching %s mW), annotated %.2f %% of %d pins, slow corner, %s" \
  [power_mw $power total total] [power_mw $power clock total] [power_mw $power sequential total] \
  [power_mw $power combinational total] [power_mw $power macro total] [power_mw $power total leakage] \
  [power_mw $power total internal] [power_mw $power total switching] $annotated_pct $pins $parasitics]

set file [open $flow_reports/power.rpt a]
puts $file ""
puts $file $summary
close $file
utl::report $summary
