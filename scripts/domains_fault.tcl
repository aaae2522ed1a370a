# ============================================================================
# domains_fault.tcl : database copy with three domain faults
# ============================================================================

source flow/common.tcl
source flow/domains.tcl

flow_read_checkpoint $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [domain_plain_name [$inst getName]]]} {
      return $inst
    }
  }
  utl::error CHK 20 "no instance matches $pattern"
}

# ============================================================================
# Wrong clamp polarity
# ============================================================================

set idle [find_inst u_aon_clamps.u_iso_idle.u_iso]
set and2 [[ord::get_db] findMaster sg13g2_and2_1]
if {[[$idle getMaster] getName] ne "sg13g2_or2_1" || $and2 eq "NULL"} {
  utl::error CHK 21 "the idle clamp is no sg13g2_or2_1"
}
$idle swapMaster $and2
utl::report "Fault 1: [$idle getName] is now sg13g2_and2_1"

# ============================================================================
# Crossing without its clamp
# ============================================================================

# The loads of the clamp output move onto the switched net in front of it
set ack [find_inst u_aon_clamps.u_iso_status_ack.u_iso]
set switched [[$ack findITerm A] getNet]
set clamped [[$ack findITerm X] getNet]
set moved 0
foreach iterm [$clamped getITerms] {
  if {[$iterm getInst] ne $ack && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $switched
    incr moved
  }
}
if {$moved == 0} {
  utl::error CHK 22 "the status_ack clamp drives no load"
}
utl::report "Fault 2: $moved loads of [$clamped getName] moved onto [$switched getName]"

# ============================================================================
# Always-on flop on a switched row
# ============================================================================

# The flop keeps its VDD_AON pin and lands on the first row 20 um below the
# fence, at the fence's west end
set flop [find_inst u_pwr_ctrl.pwr_en_q*]
set fence [lindex [[$block findRegion PD_AON] getBoundaries] 0]
set target ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$fence yMin] - 20 * $dbu && [$box xMin] <= [$fence xMin]
      && [$box xMax] >= [$fence xMin] + 20 * $dbu
      && ($target eq "" || [$box yMin] > [[$target getBBox] yMin])} {
    set target $row
  }
}
if {$target eq ""} {
  utl::error CHK 23 "no row below the fence"
}
set site [[$target getSite] getWidth]
set x [expr {[$fence xMin] + 10 * $dbu}]
set x [expr {[[$target getBBox] xMin] + ($x - [[$target getBBox] xMin]) / $site * $site}]
$flop setOrient [$target getOrient]
$flop setLocation $x [[$target getBBox] yMin]
$flop setPlacementStatus PLACED
utl::report "Fault 3: [$flop getName] moved to row [$target getName]"

write_db $::env(FLOW_OUT)/fault.odb
