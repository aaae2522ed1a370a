# ============================================================================
# block_views.tcl : abstract LEF and netlists of the finished block
# ============================================================================

source flow/common.tcl

flow_read_views
read_db $::env(FLOW_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]

# ============================================================================
# Netlists
# ============================================================================

# Fill, decap and antenna diodes have no function and stay in the physical
# netlist only. The kit has no tap cell.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    incr physical_count
    if {[$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  }
}
utl::report "Physical cells: $physical_count of [llength [$block getInsts]], masters [lsort $physical_masters]"

write_verilog -remove_cells $physical_masters $flow_out/$top.v
write_verilog -include_pwr_gnd $flow_out/${top}_physical.v

# ============================================================================
# Abstract
# ============================================================================

# OpenROAD's abstract knows only the bounding box: it blocks the notch on
# every layer, TopMetal2 included. Its pins are kept and its obstructions
# are replaced below.
set raw_lef $flow_out/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [list [[$points get $i] x] [[$points get $i] y]]
  if {$point ne [lindex $outline end] && $point ne [lindex $outline 0]} {
    lappend outline $point
  }
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 90 "die origin is not at 0 0, and the abstract has no ORIGIN"
}

# ---------------------------------------------------------------- rectangles
proc interval_minus {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval y0 y1
    if {$high <= $y0 || $low >= $y1} {
      lappend result $interval
      continue
    }
    if {$low > $y0} {
      lappend result [list $y0 $low]
    }
    if {$high < $y1} {
      lappend result [list $high $y1]
    }
  }
  return $result
}

# Rectangles {x0 y0 x1 y1} covering a rectilinear polygon less the holes,
# cut into vertical slabs; neighbouring slabs with the same cover merge
proc slab_rects {points holes} {
  set xs {}
  set edges {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    lappend xs $x0
    if {$y0 == $y1 && $x0 != $x1} {
      lappend edges [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0]
    }
  }
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]

  set rects {}
  set open [dict create]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set ys {}
    foreach edge $edges {
      lassign $edge x0 x1 y
      if {$x0 <= $left && $x1 >= $right} {
        lappend ys $y
      }
    }
    set cover {}
    foreach {y0 y1} [lsort -integer $ys] {
      lappend cover [list $y0 $y1]
    }
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        set cover [interval_minus $cover $y0 $y1]
      }
    }
    set next [dict create]
    foreach interval $cover {
      dict set next $interval [expr {[dict exists $open $interval] ? [dict get $open $interval] : $left}]
    }
    dict for {interval start} $open {
      if {![dict exists $next $interval]} {
        lappend rects [list $start [lindex $interval 0] $left [lindex $interval 1]]
      }
    }
    set open $next
  }
  dict for {interval start} $open {
    lappend rects [list $start [lindex $interval 0] [lindex $xs end] [lindex $interval 1]]
  }
  return $rects
}

# Slabs in x or in y, whichever gives fewer rectangles
proc outline_rects {points holes} {
  set across [slab_rects $points $holes]
  set swapped [slab_rects [lmap point $points {lreverse $point}] \
                 [lmap hole $holes {list {*}[lreverse [lrange $hole 0 1]] {*}[lreverse [lrange $hole 2 3]]}]]
  if {[llength $swapped] >= [llength $across]} {
    return $across
  }
  return [lmap rect $swapped {lassign $rect y0 x0 y1 x1; list $x0 $y0 $x1 $y1}]
}

proc um {value} {
  return [string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .]
}

# ---------------------------------------------------------------- layers
# Metal1 up to the highest layer of the block's pins (the TopMetal1 supply
# pins) are blocked over the outline. TopMetal2 stays free for the chip's
# supply straps that land on those pins.
set top_level [$block getMaxRoutingLayer]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend blocked_layers $layer
  }
}

# Each pin gets a cut of the layer's minimum spacing around it, which
# leaves no room for a foreign wire
set cuts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend cuts [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                                              [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

# ---------------------------------------------------------------- antenna values
# Gate and diffusion area of every library pin, from the LEF text. A pin
# drawn on two layers repeats its gate area for each layer, so the largest
# value of a pin is kept, not the sum.
set library_areas [dict create]
foreach lef [list $kit_cell_lef {*}[lmap macro $kit_macros {kit_macro_lef $macro}]] {
  set file [open $lef]
  set master ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set library_areas $master/$pin [dict create gate 0.0 diffusion 0.0]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model] && $model ne "OXIDE1"} {
      utl::error FLW 92 "$lef gives $master/$pin a gate of $model, and the abstract has OXIDE1 only"
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
      set kind [dict get {GATE gate DIFF diffusion} $kind]
      set areas [dict get $library_areas $master/$pin]
      dict set library_areas $master/$pin $kind [expr {max([dict get $areas $kind], $value)}]
    }
  }
  close $file
}

# Area of a set of rectangles with overlaps counted once, in um2
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lmap rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 > $left || $x1 < $right} {
        continue
      }
      list $y0 $y1
    }]
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reach eq "" || $y0 >= $reach} {
        incr covered [expr {$y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        incr covered [expr {$y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + double($covered) * ($right - $left)}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc um2 {value} {
  return [string trimright [string trimright [format %.5f $value] 0] .]
}

# Each signal pin gets the gate and diffusion area of the cell pins on its
# net, antenna diodes included, and the metal and cut area of its own pin
# shapes and routing inside the block
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set antenna [dict create]
set unconnected {}
set totals [dict create gate 0.0 diffusion 0.0 gates 0 diffusions 0]
set report [open $flow_out/abstract_antenna.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s  %s" Pin Dir Gate Diffusion Metal Cells]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set net [$bterm getNet]
  set terms [expr {$net eq "NULL" ? {} : [$net getITerms]}]

  # Inputs that reach no cell have neither a gate nor a diffusion to protect
  if {![llength $terms] && $direction eq "INPUT"} {
    lappend unconnected $name
    continue
  }

  set gate 0.0
  set diffusion 0.0
  set cells {}
  foreach iterm $terms {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $library_areas $key]} {
      utl::error FLW 93 "pin $name reaches $key, which no kit LEF defines"
    }
    set gate [expr {$gate + [dict get $library_areas $key gate]}]
    set diffusion [expr {$diffusion + [dict get $library_areas $key diffusion]}]
    lappend cells $key
  }
  if {$gate <= 0 && $diffusion <= 0} {
    utl::error FLW 94 "pin $name reaches neither a gate nor a diffusion inside the block"
  }

  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pin_layer [lindex [dict keys $shapes] 0]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          dict lappend shapes [[$box getTechLayer] getName] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }

  # LEF 5.8 order: partial areas, diffusion, then the oxide model and gate
  set lines {}
  set metal 0.0
  foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {![dict exists $shapes $layer_name]} {
      continue
    }
    set area [union_area [dict get $shapes $layer_name]]
    if {[$layer getType] eq "CUT"} {
      lappend lines "    ANTENNAPARTIALCUTAREA [um2 $area] LAYER $layer_name ;"
    } else {
      lappend lines "    ANTENNAPARTIALMETALAREA [um2 $area] LAYER $layer_name ;"
      set metal [expr {$metal + $area}]
    }
  }
  if {$diffusion > 0} {
    lappend lines "    ANTENNADIFFAREA [um2 $diffusion] LAYER $pin_layer ;"
    dict set totals diffusion [expr {[dict get $totals diffusion] + $diffusion}]
    dict incr totals diffusions
  }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;" "      ANTENNAGATEAREA [um2 $gate] LAYER $pin_layer ;"
    dict set totals gate [expr {[dict get $totals gate] + $gate}]
    dict incr totals gates
  }
  dict set antenna $name [join $lines \n]
  puts $report [format "%-14s %-6s %10.4f %10.4f %10.4f  %s" $name $direction $gate $diffusion $metal [lsort $cells]]
}
close $report
utl::report [format "Antenna values: %d signal pins, gate area on %d (%.4f um2), diffusion area on %d (%.4f um2)" \
  [dict size $antenna] [dict get $totals gates] [dict get $totals gate] [dict get $totals diffusions] [dict get $totals diffusion]]
utl::report "Inputs connected to nothing, without antenna values: [llength $unconnected] ([join $unconnected])"

# ---------------------------------------------------------------- write
set obs "  OBS\n    LAYER OVERLAP ;\n"
foreach rect [outline_rects $outline {}] {
  append obs "      RECT [join [lmap value $rect {um $value}]] ;\n"
}
foreach layer $blocked_layers {
  set name [$layer getName]
  set holes [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
  set rects [outline_rects $outline $holes]
  append obs "    LAYER $name ;\n"
  foreach rect $rects {
    append obs "      RECT [join [lmap value $rect {um $value}]] ;\n"
  }
  utl::report [format "OBS %-10s %4d rectangles, %3d pin cuts" $name [llength $rects] [llength $holes]]
}
append obs "  END\nEND $top\n\nEND LIBRARY\n"

set file [open $raw_lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  utl::error FLW 91 "$raw_lef has no OBS section"
}

# Antenna values follow the USE line of each pin
set lines {}
set pending $antenna
set pin ""
foreach line [split [string range $text 0 $start] \n] {
  lappend lines $line
  if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^    USE\s} $line] && [dict exists $pending $pin]} {
    lappend lines [dict get $pending $pin]
    dict unset pending $pin
  }
}
if {[dict size $pending]} {
  utl::error FLW 95 "$raw_lef has no USE line for [join [dict keys $pending]]"
}

set file [open $flow_out/$top.lef w]
puts $file "# $top.lef : generated abstract of the finished block"
puts $file "# Pins as write_abstract_lef gives them. scripts/block_views.tcl adds the"
puts $file "# antenna values of every signal pin that reaches a cell: the gate and"
puts $file "# diffusion area of the cells on its net, antenna diodes included, and the"
puts $file "# partial metal and cut area of the net's pin shapes and routing in the"
puts $file "# block. [llength $unconnected] inputs reach no cell and carry none. The obstructions are"
puts $file "# rewritten: OVERLAP rectangles give the notched outline, and [[lindex $blocked_layers 0] getName] to"
puts $file "# [[lindex $blocked_layers end] getName] are blocked over it only. The notch and every layer above"
puts $file "# stay free."
puts -nonewline $file [join $lines \n]
puts -nonewline $file $obs
close $file
