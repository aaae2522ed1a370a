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

set file [open $flow_out/$top.lef w]
puts $file "# $top.lef : generated abstract of the finished block"
puts $file "# Pins as write_abstract_lef gives them. The obstructions are rewritten by"
puts $file "# scripts/block_views.tcl: OVERLAP rectangles give the notched outline, and"
puts $file "# [[lindex $blocked_layers 0] getName] to [[lindex $blocked_layers end] getName] are blocked over it only. The notch and every"
puts $file "# layer above stay free."
puts -nonewline $file [string range $text 0 $start]
puts -nonewline $file $obs
close $file
