# ============================================================================
# check_domains.tcl : clamps on every crossing, cells on their rails
# ============================================================================

source flow/common.tcl
source flow/domains.tcl

flow_read_checkpoint $::env(FLOW_ODB)
domain_read_upf $::env(FLOW_UPF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

# First offenders of a check, then how many there were
proc listing {lines {limit 20}} {
  foreach line [lrange $lines 0 [expr {$limit - 1}]] {
    puts "      $line"
  }
  if {[llength $lines] > $limit} {
    puts "      ... [expr {[llength $lines] - $limit}] more"
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc plain {inst} {
  return [domain_plain_name [$inst getName]]
}

proc net_name {net} {
  return [domain_plain_name [$net getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ============================================================================
# Isolation strategies of the UPF
# ============================================================================

# The UPF is read again in an interpreter of its own that knows only the
# UPF commands. A command or option that this reading does not know stops
# the check, so no strategy is skipped unseen.
set upf_strategies [dict create]
set upf_cells [dict create]

proc upf_ignore {args} {}

proc upf_isolation {name args} {
  set known {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location -elements}
  foreach {option value} $args {
    if {$option ni $known} {
      error "set_isolation $name: option $option is not read by this check"
    }
    dict set ::upf_strategies $name $option $value
  }
  foreach option {-clamp_value -isolation_signal -isolation_sense -elements} {
    if {![dict exists $::upf_strategies $name $option]} {
      error "set_isolation $name has no $option"
    }
  }
}

proc upf_interface_cell {name args} {
  array set option $args
  if {![info exists option(-strategy)] || ![info exists option(-lib_cells)]} {
    error "use_interface_cell $name needs -strategy and -lib_cells"
  }
  dict set ::upf_cells $option(-strategy) $option(-lib_cells)
}

set upf [interp create -safe]
foreach command {upf_version create_power_domain create_supply_port create_supply_net
                 connect_supply_net set_domain_supply_net add_port_state create_pst add_pst_state} {
  interp alias $upf $command {} upf_ignore
}
interp alias $upf set_isolation {} upf_isolation
interp alias $upf use_interface_cell {} upf_interface_cell
set handle [open $::env(FLOW_UPF)]
$upf eval [read $handle]
close $handle
interp delete $upf

# Element u_viterbi/wr_last is the port wr_last of instance u_viterbi
set upf_elements [dict create]
dict for {strategy options} $upf_strategies {
  if {![dict exists $upf_cells $strategy]} {
    error "isolation strategy $strategy has no use_interface_cell"
  }
  foreach element [dict get $options -elements] {
    dict set upf_elements $element $strategy
  }
}
utl::report "UPF isolation strategies: [dict size $upf_strategies], elements: [dict size $upf_elements]"

# ============================================================================
# Domain of every cell
# ============================================================================

# Cells named after an RTL instance path, and the top's own cells, take the
# domain that the UPF gives their path. Cells added by the flow are judged
# by their connections below.
set elements [domain_switched_elements]
set unmarked {}
set misnamed {}
set synthesized 0
foreach inst [$block getInsts] {
  set domain [domain_get $inst]
  if {$domain ni {PD_SW PD_AON}} {
    lappend unmarked [plain $inst]
    continue
  }
  set name [plain $inst]
  if {[regexp {^[ug]_[^.]*\.} $name] || [regexp {^_[0-9]+_$} $name]} {
    incr synthesized
    set expected [domain_of_name $name $elements]
    if {$domain ne $expected} {
      lappend misnamed "$name is $domain, its path is in $expected"
    }
  }
}
verdict domain_marked [expr {[llength $unmarked] == 0}] \
  "[llength $unmarked] of [llength [$block getInsts]] cells carry no domain"
listing $unmarked
verdict domain_by_path [expr {[llength $misnamed] == 0}] \
  "[llength $misnamed] of $synthesized cells named by RTL path differ from the UPF"
listing $misnamed

# ============================================================================
# Crossings and clamps
# ============================================================================

proc is_antenna {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_clamp {inst} {
  return [expr {[string match *u_iso [plain $inst]] && [domain_get $inst] eq "PD_AON"
                && [regexp {^sg13g2_(and2|or2)_} [[$inst getMaster] getName]]}]
}

# Every load of a switched net is switched, an antenna diode (judged with
# the rows below), or the data input of a clamp. A net that reaches an
# always-on cell any other way, or a pin, fails.
set crossings 0
set unclamped {}
set clamp_inputs [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [domain_get $driver] ne "PD_SW"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend unclamped "[net_name $net]: [plain $driver] drives pin [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[domain_get $load] ne "PD_AON" || [is_antenna $load]} {
      continue
    }
    if {[is_clamp $load]} {
      incr crossings
      dict lappend clamp_inputs $load $iterm
    } else {
      lappend unclamped "[net_name $net]: [plain $driver] drives [plain $load]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict crossings_clamped [expr {[llength $unclamped] == 0 && $crossings > 0}] \
  "$crossings switched nets end on a clamp, [llength $unclamped] reach always-on logic or a pin without one"
listing $unclamped

# Every clamp takes one switched input and an always-on enable. A clamp
# with no switched input means the flow put an always-on cell in front of
# it, which R7 of the design review forbids.
set clamps {}
set bad_clamps {}
foreach inst [$block getInsts] {
  if {![string match *u_iso [plain $inst]]} {
    continue
  }
  lappend clamps $inst
  if {![is_clamp $inst]} {
    lappend bad_clamps "[plain $inst] is [[$inst getMaster] getName] in [domain_get $inst]"
    continue
  }
  set switched [expr {[dict exists $clamp_inputs $inst] ? [dict get $clamp_inputs $inst] : {}}]
  if {[llength $switched] != 1} {
    lappend bad_clamps "[plain $inst] has [llength $switched] switched inputs"
  }
}
verdict clamps_well_formed [expr {[llength $bad_clamps] == 0 && [llength $clamps] > 0}] \
  "[llength $bad_clamps] of [llength $clamps] clamps are not an always-on AND or OR with one switched input"
listing $bad_clamps

# ============================================================================
# Clamp polarity against the UPF
# ============================================================================

# The switched source of a crossing is the first cell behind the clamp that
# carries an RTL name. Buffers and delay cells of the flow lie in between.
proc crossing_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^[ug]_[^.]*\.} [plain $driver]]} {
      return $driver
    }
    set inputs [lmap term [$driver getITerms] {
      expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Nets in the combinational fan-in of a pin, up to flops, macros, pins and
# the UPF's isolation signals, which end the search
proc fan_in_nets {iterm stops} {
  set found [dict create]
  set pending [list [$iterm getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {[dict exists $found [net_name $net]] || $depth > 12} {
      continue
    }
    dict set found [net_name $net] 1
    set driver [net_driver $net]
    if {[net_name $net] in $stops || $driver eq "" || [[$driver getMaster] isBlock]
        || [regexp {^sg13g2_(s?df|dl[hl]|slgcp)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet] [expr {$depth + 1}]
      }
    }
  }
  return [dict keys $found]
}

# A clamp belongs to the UPF element whose port names its RTL wrapper
# (u_iso_fifo_wr_last for u_viterbi/wr_last) and whose instance holds its
# source. Its cell must be of the strategy's kit cell family, and the first
# isolation signal met behind its enable must be the strategy's own. The
# clk_core copy is itself closed by the clk_host copy, so the search stops
# at the first one.
set signals [lsort -unique [lmap {name options} $upf_strategies {dict get $options -isolation_signal}]]
set by_element [dict create]
set outside_upf {}
set wrong_polarity {}
set value_counts [dict create 0 0 1 0]
foreach inst $clamps {
  if {![is_clamp $inst] || ![dict exists $clamp_inputs $inst]} {
    continue
  }
  set data [lindex [dict get $clamp_inputs $inst] 0]
  set enable ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && $term ne $data && [$term getNet] ne "NULL"} {
      set enable $term
    }
  }
  set source [crossing_source $data]
  set wrapper [lindex [split [plain $inst] .] end-1]
  set strategy ""
  dict for {element owner} $upf_elements {
    lassign [split $element /] instance port
    set instance [string map {/ .} $instance]
    if {[string match "*_$port" $wrapper] && $source ne ""
        && [string first "$instance." [plain $source]] == 0} {
      set strategy $owner
      dict lappend by_element $element [plain $inst]
    }
  }
  set master [[$inst getMaster] getName]
  set value [expr {[string match sg13g2_or2_* $master] ? 1 : 0}]
  dict incr value_counts $value
  set cone [expr {$enable eq "" ? {} : [fan_in_nets $enable $signals]}]

  # Scan insertion adds the chain tails after the RTL, so no UPF element
  # names them. They must hold 0, since scan_out[7:0] read 0 outside test mode.
  if {$strategy eq ""} {
    lappend outside_upf "[plain $inst] ($master, clamp $value) from [expr {$source eq "" ? "no RTL cell" : [plain $source]}]"
    if {$value != 0} {
      lappend wrong_polarity "[plain $inst] is $master outside the UPF, where a clamp must hold 0"
    }
    continue
  }
  set options [dict get $upf_strategies $strategy]
  set wanted [dict get $options -clamp_value]
  set families [lmap cell [dict get $upf_cells $strategy] {regsub {_[0-9]+$} $cell {}}]
  if {[regsub {_[0-9]+$} $master {}] ni $families || $value != $wanted} {
    lappend wrong_polarity "[plain $inst] is $master, $strategy clamps to $wanted with [dict get $upf_cells $strategy]"
  }
  set signal [dict get $options -isolation_signal]
  set others [lmap name $signals {expr {$name ne $signal && $name in $cone ? $name : [continue]}}]
  if {$signal ni $cone || [llength $others]} {
    lappend wrong_polarity "[plain $inst] enable comes from [lmap name $signals {expr {$name in $cone ? $name : [continue]}}], $strategy needs $signal"
  }
}

set unclaimed {}
dict for {element owner} $upf_elements {
  if {![dict exists $by_element $element]} {
    lappend unclaimed "$element ($owner) has no clamp"
  }
}
set matched 0
dict for {element names} $by_element {
  incr matched [llength $names]
}
verdict clamp_per_element [expr {[llength $unclaimed] == 0}] \
  "[dict size $by_element] of [dict size $upf_elements] UPF elements have their clamps ($matched clamps)"
listing $unclaimed
dict for {element names} $by_element {
  puts [format "      %-28s %-14s %3d clamps" $element [dict get $upf_elements $element] [llength $names]]
}
verdict clamp_polarity [expr {[llength $wrong_polarity] == 0 && $matched > 0}] \
  "[llength $wrong_polarity] of [expr {$matched + [llength $outside_upf]}] clamps differ from their strategy's value, cell or signal"
listing $wrong_polarity
utl::report "Clamps holding 0: [dict get $value_counts 0], holding 1: [dict get $value_counts 1]"
utl::report "Clamps outside the UPF strategies: [llength $outside_upf]"
listing $outside_upf 10

# Every output pin is driven from the always-on domain
set pins_bad {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr pins
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver eq ""} {
    if {$net eq "NULL" || [llength [$net getBTerms]] < 2} {
      lappend pins_bad "[$bterm getName] has no driver"
    }
  } elseif {[domain_get $driver] ne "PD_AON"} {
    lappend pins_bad "[$bterm getName] driven by [plain $driver] in [domain_get $driver]"
  }
}
verdict outputs_always_on [expr {[llength $pins_bad] == 0 && $pins > 0}] \
  "[llength $pins_bad] of $pins output pins not driven by an always-on cell"
listing $pins_bad

# ============================================================================
# Fence
# ============================================================================

set group [$block findGroup PD_AON]
set region [$block findRegion PD_AON]
if {$group eq "NULL" || $region eq "NULL" || [llength [$region getBoundaries]] != 1} {
  verdict fence_found 0 "the database has no single-box PD_AON region with its group"
  puts "checks: $checks, failures: $failures"
  exit 1
}
set fence [lindex [$region getBoundaries] 0]
verdict fence_found 1 [format "PD_AON fence %s x %s um at (%s %s), %s" \
  [um [expr {[$fence xMax] - [$fence xMin]}]] [um [expr {[$fence yMax] - [$fence yMin]}]] \
  [um [$fence xMin]] [um [$fence yMin]] [$region getRegionType]]

proc inside {box fence} {
  return [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
}

proc overlaps {box fence} {
  return [expr {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin]
                && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]}]
}

# Macros are not placed in rows; the always-on output buffer stands south of
# the fence on its own grid, so macros are only listed here and meet the
# supply check below.
# Fill and antenna diodes on the always-on rows west of the fence carry no
# logic; they meet the rail check below
proc physical_only {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]
                || [$master getType] eq "CORE_ANTENNACELL"}]
}

set outside {}
set intruders {}
set aon_physical 0
set ungrouped {}
set aon_cells 0
set sw_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    if {[domain_get $inst] eq "PD_AON"} {
      utl::report [format "Always-on macro %s at (%s %s), %s the fence" [plain $inst] \
        [um [$box xMin]] [um [$box yMin]] [expr {[overlaps $box $fence] ? "overlapping" : "outside"}]]
    }
    continue
  }
  if {![$inst isPlaced]} {
    lappend outside "[plain $inst] is not placed"
    continue
  }
  if {[domain_get $inst] eq "PD_AON" && [physical_only $master]} {
    incr aon_physical [expr {![inside $box $fence]}]
  } elseif {[domain_get $inst] eq "PD_AON"} {
    incr aon_cells
    if {![inside $box $fence]} {
      lappend outside "[plain $inst] ([$master getName]) at ([um [$box xMin]] [um [$box yMin]])"
    }
    if {[$inst getGroup] ne $group} {
      lappend ungrouped [plain $inst]
    }
  } elseif {[domain_get $inst] eq "PD_SW"} {
    incr sw_cells
    if {[overlaps $box $fence]} {
      lappend intruders "[plain $inst] ([$master getName]) at ([um [$box xMin]] [um [$box yMin]])"
    }
  }
}
verdict aon_in_fence [expr {[llength $outside] == 0 && $aon_cells > 0}] \
  "[llength $outside] of $aon_cells always-on cells lie outside the fence"
listing $outside
utl::report "Always-on fill and diodes outside the fence: $aon_physical"
verdict aon_in_group [expr {[llength $ungrouped] == 0}] \
  "[llength $ungrouped] always-on cells are not in the PD_AON group"
listing $ungrouped
verdict sw_out_of_fence [expr {[llength $intruders] == 0 && $sw_cells > 0}] \
  "[llength $intruders] of $sw_cells switched cells overlap the fence"
listing $intruders

# ============================================================================
# Supplies and rails
# ============================================================================

# Metal1 follow-pin rails of each power net, by centre line
proc rails {net_name} {
  set rails [dict create]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return $rails
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer eq "NULL" || [$layer getName] ne "Metal1"} {
        continue
      }
      dict lappend rails [expr {[$box yMin] + [$box yMax]}] [list [$box xMin] [$box xMax]]
    }
  }
  return $rails
}

# The power pin runs along the top edge of a cell in R0 or MY and along its
# bottom edge when mirrored about x
proc on_rail {rails inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    set centre [expr {2 * [$box yMax]}]
  } else {
    set centre [expr {2 * [$box yMin]}]
  }
  if {![dict exists $rails $centre]} {
    return 0
  }
  foreach span [dict get $rails $centre] {
    if {[lindex $span 0] <= [$box xMin] && [lindex $span 1] >= [$box xMax]} {
      return 1
    }
  }
  return 0
}

set rails_of [dict create]
foreach domain {PD_AON PD_SW} {
  set net [domain_power_net $domain]
  dict set rails_of $domain [rails $net]
  verdict rails_$domain [expr {[dict size [dict get $rails_of $domain]] > 0}] \
    "[dict size [dict get $rails_of $domain]] Metal1 rail lines of $net"
}

# Every power pin is on its domain's net, and every cell's power pin lies
# on a Metal1 rail of that net, which places the cell on a row of its supply.
set wrong_supply {}
set off_rail {}
set power_pins 0
set on_rows [dict create PD_AON 0 PD_SW 0]
set in_rows [dict create PD_AON 0 PD_SW 0]
foreach inst [$block getInsts] {
  set domain [domain_get $inst]
  if {$domain ni {PD_SW PD_AON}} {
    continue
  }
  set expected [domain_power_net $domain]
  set row_cell [expr {![[$inst getMaster] isBlock]}]
  dict incr in_rows $domain $row_cell
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    incr power_pins
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$name ne $expected} {
      lappend wrong_supply "[plain $inst]/[[$iterm getMTerm] getName] on $name, $domain needs $expected"
    } elseif {$row_cell && ![on_rail [dict get $rails_of $domain] $inst]} {
      set box [$inst getBBox]
      lappend off_rail "[plain $inst] ($domain, [$inst getOrient]) at ([um [$box xMin]] [um [$box yMin]]) on no $expected rail"
    } elseif {$row_cell} {
      dict incr on_rows $domain
    }
  }
}
verdict supply_nets [expr {[llength $wrong_supply] == 0 && $power_pins > 0}] \
  "[llength $wrong_supply] of $power_pins power pins are not on their domain's supply"
listing $wrong_supply
verdict cells_on_rails [expr {[llength $off_rail] == 0}] \
  "[llength $off_rail] cells have a power pin off their domain's rails"
listing $off_rail
foreach domain {PD_AON PD_SW} {
  utl::report [format "Cells of %s on %s rails: %d of %d" $domain [domain_power_net $domain] \
    [dict get $on_rows $domain] [dict get $in_rows $domain]]
}

# ============================================================================
# Antenna diodes
# ============================================================================

# A diode holds a junction to VSS and one to the well of its row. The well
# junction conducts when the net rises a diode drop above the row's supply.
# A switched net on a VDD_AON row never can, since VDD_SW is never above
# VDD_AON. A net that stays driven while VDD_SW is off, from an always-on
# cell or a pin, on a VDD_SW row does: it feeds the unpowered rail through
# the diode and loads its driver, so it fails.
proc row_of {inst} {
  lassign [$inst getLocation] x y
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [$row getName]
    }
  }
  return "no row"
}

set diode_classes [dict create same 0 harmless 0 harmful 0]
set harmless {}
set harmful {}
foreach inst [$block getInsts] {
  if {![is_antenna $inst]} {
    continue
  }
  set signal ""
  set supply ""
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set supply [expr {[$iterm getNet] eq "NULL" ? "nothing" : [[$iterm getNet] getName]}]
    } elseif {$type ni {GROUND POWER}} {
      set signal [$iterm getNet]
    }
  }
  if {$signal eq "" || $signal eq "NULL"} {
    lappend harmful "[plain $inst] is connected to no net"
    dict incr diode_classes harmful
    continue
  }
  set driver [net_driver $signal]
  if {$driver ne ""} {
    set source [domain_get $driver]
    set from "[plain $driver] ($source)"
  } elseif {[llength [$signal getBTerms]]} {
    set source PD_AON
    set from "pin [[lindex [$signal getBTerms] 0] getName]"
  } else {
    lappend harmful "[plain $inst] on [net_name $signal], which has no driver"
    dict incr diode_classes harmful
    continue
  }
  set place [format "row %s (%s), at (%s %s)" [row_of $inst] $supply \
    [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  set line "[plain $inst] on [net_name $signal] from $from, $place"
  if {$supply eq [domain_power_net $source]} {
    dict incr diode_classes same
  } elseif {$source eq "PD_SW" && $supply eq [domain_power_net PD_AON]} {
    dict incr diode_classes harmless
    lappend harmless $line
  } else {
    dict incr diode_classes harmful
    lappend harmful $line
  }
}
utl::report "Antenna diodes on a row of their net's supply: [dict get $diode_classes same]"
utl::report "Antenna diodes of switched nets on VDD_AON rows, reverse biased: [dict get $diode_classes harmless]"
listing $harmless 100
verdict diodes_biased [expr {[llength $harmful] == 0}] \
  "[llength $harmful] antenna diodes on a VDD_SW row hold a net that stays driven while VDD_SW is off"
listing $harmful 100

puts "checks: $checks, failures: $failures"
if {$failures} {
  exit 1
}
