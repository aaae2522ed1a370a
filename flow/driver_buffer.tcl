# ============================================================================
# driver_buffer.tcl : a buffer beside a driver that takes over its loads
# ============================================================================

# Used by the slew and setup stages where the kit has a driver in one size
# only (sg13g2_o21ai_1, sg13g2_nand4_1, the delay cells): the buffer goes
# at the driver's location and in its domain, takes over every load, and
# so carries the long wire. It speeds the paths through the driver up, so
# it goes in only where the worst fast-corner hold path through the driver
# keeps hold_floor. Returns the buffer, or "" with a warning where the
# driver drives a port or the hold is under the floor. The label starts
# the report line ("Slew", "Setup") and the prefix names the cell.
proc driver_buffer {driver cell hold_floor prefix label} {
  set block [ord::get_db_block]
  set inst [eco_pin_inst $driver]
  set dbnet [[sta::sta_to_db_pin $driver] getNet]
  if {[llength [$dbnet getBTerms]]} {
    utl::warn FLW 138 "[get_full_name $driver] drives a port and gets no buffer"
    return ""
  }
  set hold 1e30
  foreach path [find_timing_paths -path_delay min -scenes fast -through $driver \
                  -group_path_count 1 -endpoint_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  if {$hold < $hold_floor} {
    utl::warn FLW 139 "[get_full_name $driver] gets no buffer: fast hold [format %.4f $hold] ns through it"
    return ""
  }
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  set loads [lmap load [$dbnet getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $dbnet
  [$buffer findITerm X] connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set domain [domain_get $inst]
  domain_set $buffer $domain
  if {$domain eq "PD_AON"} {
    [$block findGroup PD_AON] addInst $buffer
  }
  utl::report "$label buffer $name ($cell) after [get_full_name $driver] ([[$inst getMaster] getName]): [llength $loads] loads, fast hold [format %.4f $hold] ns"
  return $buffer
}
