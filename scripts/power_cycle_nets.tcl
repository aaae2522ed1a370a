# ============================================================================
# power_cycle_nets.tcl : switched nets, flops and memories for simulation
# ============================================================================

source flow/common.tcl
source flow/domains.tcl

flow_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)
set block [ord::get_db_block]

proc plain {inst} {
  return [domain_plain_name [$inst getName]]
}

# Name of a net as the written netlist spells it, below the bench's dut
proc verilog_net {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return "dut.[[lindex $bterms 0] getName]"
  }
  set name [domain_plain_name [$net getName]]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return "dut.$name"
  }
  return "dut.\\$name "
}

proc verilog_inst {inst} {
  return "dut.\\[plain $inst] "
}

# ============================================================================
# Domains from the UPF
# ============================================================================

# Every cell carries the domain that the flow gave it. Cells named by an RTL
# path must agree with the UPF element list, so the switched set below is
# the UPF's and not an older tagging.
set elements [domain_switched_elements]
set disagree {}
foreach inst [$block getInsts] {
  set domain [domain_get $inst]
  set name [plain $inst]
  if {$domain ni {PD_SW PD_AON}} {
    lappend disagree "$name carries no domain"
  } elseif {[regexp {^[ug]_[^.]*\.} $name] && $domain ne [domain_of_name $name $elements]} {
    lappend disagree "$name is $domain, its path is in [domain_of_name $name $elements]"
  }
}
if {[llength $disagree]} {
  utl::error CHK 4 "[llength $disagree] cells differ from the UPF, first: [lrange $disagree 0 4]"
}

# ============================================================================
# Cells by kind
# ============================================================================

# The scan flop is the only flop of the netlist. Any other sequential cell
# would escape both the unknown state while off and the state load, so it
# stops the script.
set switched_nets [dict create]
set switched_sequential {}
set memories {}
set flops {}
set aon_flops {}
set clamps {}
set buffer ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set domain [domain_get $inst]

  if {$domain eq "PD_SW"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        dict set switched_nets $net 1
      }
    }
  }

  if {[regexp {^RM_IHPSG13_(1P|2P)_([0-9]+)x([0-9]+)_} $master_name -> ports words bits]} {
    lappend memories [list $inst $ports $words $bits $domain]
    if {$domain eq "PD_AON"} {
      set buffer $inst
    }
  } elseif {[string match sg13g2_sdfrbpq_* $master_name]} {
    lappend flops $inst
    if {$domain eq "PD_SW"} {
      lappend switched_sequential $inst
    } else {
      lappend aon_flops $inst
    }
  } elseif {[string match sg13g2_slgcp_* $master_name]} {
    if {$domain eq "PD_SW"} {
      lappend switched_sequential $inst
    }
  } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdl|lgcp)} $master_name]} {
    utl::error CHK 5 "[plain $inst] is a $master_name, which the benches do not model"
  }

  if {$domain eq "PD_AON" && [string match *u_iso [plain $inst]]} {
    lappend clamps $inst
  }
}
if {$buffer eq "" || [llength $aon_flops] == 0 || [llength $clamps] == 0} {
  utl::error CHK 1 "no output buffer, always-on flop or clamp found"
}

# ============================================================================
# Clamps
# ============================================================================

# Each clamp has one switched input. An AND clamp holds 0 while the domain is
# off and an OR clamp holds 1.
set clamp_inputs {}
set clamp_outputs {}
set clamp_values {}
foreach inst $clamps {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(and2|or2)_} $master_name -> kind]} {
    utl::error CHK 6 "clamp [plain $inst] is a $master_name"
  }
  set switched {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && [dict exists $switched_nets $net]} {
      lappend switched $net
    } elseif {[$iterm isOutputSignal]} {
      set output $net
    }
  }
  if {[llength $switched] != 1} {
    utl::error CHK 7 "clamp [plain $inst] has [llength $switched] switched inputs"
  }
  lappend clamp_inputs [verilog_net [lindex $switched 0]]
  lappend clamp_outputs [verilog_net $output]
  lappend clamp_values [expr {$kind eq "or2" ? 1 : 0}]
}

# Pins of a macro bus, most significant bit first
proc pin_nets {inst base} {
  set bits {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq $base || [regexp "^${base}\\\[(\[0-9\]+)\\\]$" $name -> index]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error CHK 2 "[plain $inst]/$name is not connected"
      }
      lappend bits [list [expr {$name eq $base ? 0 : $index}] [verilog_net $net]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error CHK 3 "[plain $inst] has no pin $base"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# ============================================================================
# State for the warm start
# ============================================================================

# Flop names keep the RTL register and bit, with the cell kind of synthesis
# behind a '$'. Synthesis maps a flop with an asynchronous set onto the
# kit's reset flop between two inverters, so that flop holds the inverse.
# A single index counts bits of the whole register, which for an unpacked
# array puts element 0 at the top, the order of a left-to-right stream. The
# bench streams such a register into a flat copy of its own width. A state
# register that synthesis re-encodes one-hot keeps its name but has more
# flops than RTL bits, and flop k is set in state k.
set flat_registers [dict create]
set register_bits [dict create]
foreach inst $flops {
  if {[regexp {^(.*)\[([0-9]+)\]\$_[A-Z0-9_]+_$} [plain $inst] -> register bit]
      && ![regexp {\]$} $register]} {
    set known [expr {[dict exists $register_bits $register] ? [dict get $register_bits $register] : 0}]
    dict set register_bits $register [expr {max($bit + 1, $known)}]
  }
}

proc rtl_bit {name} {
  if {![regexp {^(.*)\$(_[A-Z0-9_]+_)$} $name -> register kind]} {
    utl::error CHK 8 "flop $name does not carry an RTL register name"
  }
  set invert [expr {[regexp {^_DFFE?_[NP][NP]1} $kind] ? "~" : ""}]
  set path [split $register .]
  set last [lindex $path end]
  set scope [join [lrange $path 0 end-1] .]
  set prefix [expr {$scope eq "" ? "dut" : "dut.$scope"}]
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)$} $last -> base]} {
    return "\$fdisplay(fd, \"%h\", ${invert}1'($prefix.$base));"
  } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$} $last -> base bit]} {
    set signal "$prefix.$base"
    if {![dict exists $::flat_registers $signal]} {
      dict set ::flat_registers $signal "flat_[dict size $::flat_registers]"
    }
    set flat [dict get $::flat_registers $signal]
    set bits [dict get $::register_bits [expr {$scope eq "" ? $base : "$scope.$base"}]]
    set value "(\$bits($signal) < $bits) ? 1'($flat == $bit) : $flat\[$bit\]"
    return "$flat = {>>{$signal}}; \$fdisplay(fd, \"%h\", ${invert}($value));"
  } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]\[([0-9]+)\]$} $last -> base word bit]} {
    return "\$fdisplay(fd, \"%h\", ${invert}1'($prefix.$base\[$word\] >> $bit));"
  }
  utl::error CHK 9 "flop $name has a register name that the bench cannot read"
}

# Behavioural model inside each kit macro, with its array and read registers
proc memory_model {ports} {
  if {$ports eq "1P"} {
    return [list i_SRAM_1P_behavioral_bm_bist memory dr_r]
  }
  return [list i_SRAM_2P_behavioral_bm_bist mem_arr dr_a_r dr_b_r]
}

# One line a flop, then every memory's words and read registers
set state_lines [llength $flops]
set memory_layout {}
foreach memory $memories {
  lassign $memory inst ports words bits domain
  lassign [memory_model $ports] model array
  set registers [lrange [memory_model $ports] 2 end]
  lappend memory_layout [list $inst $model $array $registers $words $state_lines]
  incr state_lines [expr {$words + [llength $registers]}]
}

# ============================================================================
# Netlist bench include
# ============================================================================

set file [open $::env(FLOW_OUT)/power_cycle_nets.svh w]
puts $file "// Written by scripts/power_cycle_nets.tcl from [file tail $::env(FLOW_ODB)]"

puts $file ""
puts $file "localparam int AON_FLOPS = [llength $aon_flops];"
puts $file "logic \[AON_FLOPS-1:0\] aon_state;"
set k 0
foreach inst $aon_flops {
  puts $file "assign aon_state\[$k\] = [verilog_net [[$inst findITerm Q] getNet]];"
  incr k
}

puts $file ""
puts $file "function automatic string aon_flop_name(input int k);"
puts $file "  case (k)"
set k 0
foreach inst $aon_flops {
  puts $file "    $k: return \"[string map {\\ \\\\ \" \\\"} [plain $inst]]\";"
  incr k
}
puts $file "    default: return \"\";"
puts $file "  endcase"
puts $file "endfunction"

puts $file ""
puts $file "localparam int CLAMPS = [llength $clamps];"
puts $file "localparam logic \[CLAMPS-1:0\] CLAMP_VALUES = [llength $clamps]'b[join $clamp_values {}];"
puts $file "logic \[CLAMPS-1:0\] clamp_inputs;"
puts $file "logic \[CLAMPS-1:0\] clamp_outputs;"
puts $file "assign clamp_inputs = {[join $clamp_inputs {, }]};"
puts $file "assign clamp_outputs = {[join $clamp_outputs {, }]};"

puts $file ""
puts $file "function automatic string clamp_name(input int k);"
puts $file "  case (k)"
set k [llength $clamps]
foreach inst $clamps {
  incr k -1
  puts $file "    $k: return \"[string map {\\ \\\\ \" \\\"} [plain $inst]]\";"
}
puts $file "    default: return \"\";"
puts $file "  endcase"
puts $file "endfunction"

puts $file ""
foreach pin {A_CLK A_MEN A_WEN A_REN A_ADDR A_DIN A_BM B_CLK B_MEN B_WEN B_REN B_ADDR} {
  set nets [pin_nets $buffer $pin]
  puts $file "logic \[[expr {[llength $nets] - 1}]:0\] buffer_[string tolower $pin];"
  puts $file "assign buffer_[string tolower $pin] = {[join $nets {, }]};"
}

# Forcing a flop's output leaves its state behind. A change of its notifier
# makes that state unknown as well, so a flop the switched reset misses
# shows unknown after power-up.
puts $file ""
puts $file "task automatic switched_off();"
foreach net [dict keys $switched_nets] {
  puts $file "  force [verilog_net $net] = 1'bx;"
}
foreach inst $switched_sequential {
  puts $file "  [verilog_inst $inst].notifier = ([verilog_inst $inst].notifier === 1'b0);"
}
foreach layout $memory_layout {
  lassign $layout inst model array registers words
  if {[domain_get $inst] ne "PD_SW"} {
    continue
  }
  puts $file "  for (int i = 0; i < $words; i++) [verilog_inst $inst].$model.$array\[i\] = 'x;"
  foreach register $registers {
    puts $file "  [verilog_inst $inst].$model.$register = 'x;"
  }
}
puts $file "endtask"

puts $file ""
puts $file "task automatic switched_on();"
foreach net [dict keys $switched_nets] {
  puts $file "  release [verilog_net $net];"
}
puts $file "endtask"

# A flop takes its state through its data net, forced for the clock edges
# of the load, and the memories are written after those edges, while every
# enable is known. Each force takes a constant, since Icarus would evaluate
# any other right-hand side only once and say so.
puts $file ""
puts $file "localparam int STATE_LINES = $state_lines;"
puts $file "logic \[63:0\] state_words \[STATE_LINES + BENCH_LINES\];"
puts $file ""
puts $file "task automatic load_flops(input logic enable);"
puts $file "  if (enable) begin"
set k 0
foreach inst $flops {
  set data "[verilog_inst $inst].data"
  puts $file "    if (state_words\[$k\]\[0\]) force $data = 1'b1; else force $data = 1'b0;"
  incr k
}
puts $file "  end else begin"
foreach inst $flops {
  puts $file "    release [verilog_inst $inst].data;"
}
puts $file "  end"
puts $file "endtask"
puts $file ""
puts $file "task automatic check_load(output int missed, output int first);"
puts $file "  missed = 0;"
puts $file "  first = -1;"
set k 0
foreach inst $flops {
  puts $file "  if ([verilog_inst $inst].Q !== state_words\[$k\]\[0\]) begin missed++; if (first < 0) first = $k; end"
  incr k
}
puts $file "endtask"
puts $file ""
puts $file "task automatic load_memories();"
foreach layout $memory_layout {
  lassign $layout inst model array registers words base
  puts $file "  for (int i = 0; i < $words; i++) [verilog_inst $inst].$model.$array\[i\] = state_words\[$base + i\];"
  set line [expr {$base + $words}]
  foreach register $registers {
    puts $file "  [verilog_inst $inst].$model.$register = state_words\[$line\];"
    incr line
  }
}
puts $file "endtask"
close $file

set file [open $::env(FLOW_OUT)/power_cycle_flops.txt w]
foreach inst $flops {
  puts $file [plain $inst]
}
close $file

# ============================================================================
# RTL bench include
# ============================================================================

set file [open $::env(FLOW_OUT)/power_cycle_state.svh w]
puts $file "// Written by scripts/power_cycle_nets.tcl from [file tail $::env(FLOW_ODB)]"
puts $file ""
puts $file "localparam int STATE_LINES = $state_lines;"
puts $file ""
set lines [lmap inst $flops {rtl_bit [plain $inst]}]
dict for {signal flat} $flat_registers {
  puts $file "logic \[\$bits($signal)-1:0\] $flat;"
}
puts $file ""
puts $file "task automatic write_state(input int fd);"
foreach line $lines {
  puts $file "  $line"
}
foreach layout $memory_layout {
  lassign $layout inst model array registers words
  set path "dut.[plain $inst].$model"
  puts $file "  for (int i = 0; i < $words; i++) \$fdisplay(fd, \"%h\", $path.$array\[i\]);"
  foreach register $registers {
    puts $file "  \$fdisplay(fd, \"%h\", $path.$register);"
  }
}
puts $file "endtask"
close $file

utl::report "Switched nets: [dict size $switched_nets], switched flops and clock gates:\
 [llength $switched_sequential], memories: [llength $memories], clamps: [llength $clamps],\
 always-on flops: [llength $aon_flops], flops loaded: [llength $flops], state lines: $state_lines,\
 output buffer: [plain $buffer]"
