# ============================================================================
# clock_tree_tables.tcl : clock network cells and sinks of a database
# ============================================================================

source flow/backend.tcl
set database $::env(FLOW_ODB)
backend_read_checkpoint $database
set block [ord::get_db_block]

# Capacitance is read from the extracted slow-corner SPEF beside the
# database, which carries sign-off's 1.12 scale in its unit line.
set spef "[file rootname $database]_slow.spef"
if {![file exists $spef]} {
  utl::error FLW 60 "no extracted parasitics $spef beside $database"
}
read_spef -corner slow $spef
set scene [sta::find_scene slow]

# ============================================================================
# Tree queries
# ============================================================================

proc is_gate {master} {
  return [string match *gcp* [$master getName]]
}

proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return "NULL"
  }
  return [$output getNet]
}

# A net of clk_core above the switched gate belongs to the root while a
# clock gate lies below it, and to the always-on branch otherwise.
proc reaches_gate {net} {
  if {[dict exists $::reach_cache $net]} {
    return [dict get $::reach_cache $net]
  }
  set found 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $master]} {
      set found 1
    } elseif {[is_repeater $master]} {
      set below [output_net $inst]
      if {$below ne "NULL" && [reaches_gate $below]} {
        set found 1
      }
    }
  }
  dict set ::reach_cache $net $found
  return $found
}

# Names are written as the power report writes them, without escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc branch_of_gate {inst} {
  set name [plain [$inst getName]]
  if {$name eq "u_core_clocks.u_sw_gate.u_icg"} {
    return switched
  }
  return [string map {.u_clk_gate.u_icg ""} $name]
}

# Routed length of every net in one call, as the router reports it. A
# clock net missing from its file is an error, since every one was routed,
# but for a net whose only pin is its driver: it has no wire, its length
# is 0 and it is listed, since a clock buffer without load only costs
# power.
proc routed_lengths {nets file} {
  set lengths [dict create]
  set wired {}
  set unloaded {}
  foreach net $nets {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict set lengths [$net getName] 0
      lappend unloaded [plain [[[lindex [$net getITerms] 0] getInst] getName]]
    } else {
      lappend wired $net
    }
  }
  utl::report "Clock cells without load: [llength $unloaded][expr {[llength $unloaded] ? " ([join $unloaded {, }])" : ""}]"
  utl::suppress_message GRT 240
  report_wire_length -net [lmap net $wired {sta::find_net [$net getName]}] -detailed_route -file $file
  utl::unsuppress_message GRT 240
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) [0-9]+\s*$} $line -> name length]} {
      utl::error FLW 64 "unread line in $file: $line"
    }
    dict set lengths $name $length
  }
  close $channel
  foreach net $nets {
    if {![dict exists $lengths [$net getName]]} {
      utl::error FLW 65 "no routed length for [$net getName]"
    }
  }
  return $lengths
}

proc net_caps_ff {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    utl::error FLW 61 "net [$net getName] is not in the timing graph"
  }
  set wire [$sta_net wire_capacitance $::scene max]
  set pins [$sta_net pin_capacitance $::scene max]
  return [list [expr {$wire * 1e15}] [expr {$pins * 1e15}]]
}

# Clock input of a tree cell, so that the pin load of each net can be split
# into tree inputs and sinks
proc input_cap_ff {master_name} {
  if {$master_name eq "port"} {
    return 0.0
  }
  set cell [lindex [get_lib_cells */$master_name] 0]
  set pin [expr {[string match *gcp* $master_name] ? "CLK" : "A"}]
  set port [$cell find_liberty_port $pin]
  if {$port eq "NULL"} {
    utl::error FLW 66 "$master_name has no $pin pin in Liberty"
  }
  return [expr {[$port capacitance $::scene max] * 1e15}]
}

# ============================================================================
# Walk from the clock ports
# ============================================================================

# One row a driver of a clock net: the port, a buffer, an inverter or a
# clock gate. The branch is the nearest gate above, and the level counts
# repeaters below that gate (or below the port). A pending entry holds the
# driver, its master, its net, branch, level, whether a gate drives it
# directly, whether it is the only load of a gate, and its parent.
set rows {}
set sinks [open $flow_reports/clock_sinks.tsv w]
puts $sinks [join {clock instance master kind branch net} \t]
set ::reach_cache [dict create]
set register_sinks 0
set other_sinks 0
foreach clock {clk_core clk_host} {
  set root_net [[$block findBTerm $clock] getNet]
  if {$root_net eq "NULL"} {
    utl::error FLW 62 "port $clock drives no net"
  }
  set start_branch [expr {$clock eq "clk_host" ? "host" : "root"}]

  set pending [list [list $clock port $root_net $start_branch 0 0 0 -]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry driver master_name net branch level from_gate beside parent
    set loads [input_loads $net]
    set registers 0
    set macro_pins 0
    set repeaters 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set below [output_net $inst]
      if {[is_gate $master]} {
        lappend pending [list [$inst getName] [$master getName] $below [branch_of_gate $inst] 0 1 0 $driver]
        continue
      }
      if {[is_repeater $master] && $below ne "NULL"} {
        incr repeaters
        set next_branch $branch
        if {$branch eq "root" && ![reaches_gate $below]} {
          set next_branch always-on
        }
        set only_load [expr {$from_gate && [llength $loads] == 1 ? 1 : 0}]
        lappend pending [list [$inst getName] [$master getName] $below $next_branch \
          [expr {$level + 1}] 0 $only_load $driver]
        continue
      }

      # The tree builder's dummy loads have no output net
      if {[is_repeater $master]} {
        lappend rows [list $clock [$inst getName] [$master getName] $branch [expr {$level + 1}] 0 NULL \
          0 0 0 0 $driver]
        continue
      }
      if {[$master isBlock]} {
        set kind macro
        incr macro_pins
      } elseif {[$master isSequential]} {
        set kind register
        incr registers
        incr register_sinks
      } else {
        set kind other
        incr other_sinks
      }
      set sink_branch [expr {$branch eq "root" ? "always-on" : $branch}]
      puts $sinks [join [list $clock [plain [$inst getName]] [$master getName] $kind $sink_branch \
        [plain [$net getName]]] \t]
    }
    set single [expr {[string match sg13g2_buf* $master_name] && [llength $loads] == 1 && $repeaters == 1}]
    lappend rows [list $clock $driver $master_name $branch $level [llength $loads] $net \
      $registers $macro_pins $single $beside $parent]
  }
}
close $sinks

# ============================================================================
# Lengths, capacitance and the dump
# ============================================================================

set nets {}
foreach row $rows {
  if {[lindex $row 6] ne "NULL"} {
    lappend nets [lindex $row 6]
  }
}
set lengths [routed_lengths $nets $flow_reports/clock_wire_length.csv]

set cells [open $flow_reports/clock_tree.tsv w]
puts $cells [join {clock instance master parent branch level fanout net wire_um wire_cap_ff pin_cap_ff
  input_cap_ff registers macro_pins single_load gate_driver} \t]
foreach row $rows {
  lassign $row clock driver master_name branch level fanout net registers macro_pins single beside parent
  if {$net eq "NULL"} {
    set values {- 0 0 0}
  } else {
    lassign [net_caps_ff $net] wire_cap pin_cap
    set values [list [plain [$net getName]] [dict get $lengths [$net getName]] \
      [format %.2f $wire_cap] [format %.2f $pin_cap]]
  }
  puts $cells [join [list $clock [plain $driver] $master_name [plain $parent] $branch $level $fanout {*}$values \
    [format %.2f [input_cap_ff $master_name]] $registers $macro_pins $single [expr {$beside eq "1"}]] \t]
}
close $cells

# Every register of the design must have been reached from a clock port
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![is_gate $master]} {
    incr flops
  }
}
utl::report "Clock network: [llength $rows] cells and ports, $register_sinks registers of $flops, $other_sinks other sinks"
if {$register_sinks != $flops} {
  utl::error FLW 63 "$flops registers in the design, $register_sinks reached from the clock ports"
}
utl::report "Clock tree of $database on [file tail $spef]: $flow_reports/clock_tree.tsv"
