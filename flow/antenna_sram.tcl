# ============================================================================
# antenna_sram.tcl : cumulative antenna ratio of gates by layer
# ============================================================================

# The kit's deck counts a diffusion on a net even where only a higher metal
# joins it. While a metal is etched, only the wiring on that layer and
# below reaches the gate, so the ratio is summed over every layer that is
# etched before a diffusion (a driver's output or a diode) joins the pin.
# The macro's own metal is taken from its LEF. The result is an estimate,
# since the wire is read as drawn centre lines of the layer's width, the
# router's patches are left out and the macro's metal below Metal2 is not
# known.

# ---------------------------------------------------------------- LEF figures

# Gate, diffusion and partial metal area by layer of every pin that the LEF
# files give antenna figures for, keyed master/pin
proc antenna_lef_figures {files} {
  set figures [dict create]
  foreach file $files {
    set handle [open $file]
    set master ""
    set pin ""
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set master [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA {
          dict set figures $master/$pin gate [lindex $words 1]
        }
        ANTENNADIFFAREA {
          dict set figures $master/$pin diff [lindex $words 1]
        }
        ANTENNAPARTIALMETALAREA {
          dict set figures $master/$pin metal [lindex $words 3] [lindex $words 1]
        }
      }
    }
    close $handle
  }
  if {![dict size $figures]} {
    utl::error FLW 50 "No antenna figures in $files"
  }
  return $figures
}

proc antenna_figure {figures master pin key} {
  if {[dict exists $figures $master/$pin $key]} {
    return [dict get $figures $master/$pin $key]
  }
  return 0.0
}

proc antenna_figure_layer {figures master pin layer} {
  if {[dict exists $figures $master/$pin metal $layer]} {
    return [dict get $figures $master/$pin metal $layer]
  }
  return 0.0
}

# ---------------------------------------------------------------- wire shapes

# The routed wire of a net as shapes {level xMin yMin xMax yMax} and vias
# {low high x y}, in database units
proc antenna_wire_shapes {net} {
  set shapes {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $shapes $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set code [$decoder next]
    switch -- $code {
      0 {
        set layer [$decoder getLayer]
        set point {}
      }
      1 - 2 - 3 {
        # A branch starts at a point read before
        set layer [$decoder getLayer]
        set point $joint([$decoder getJunctionValue])
      }
      4 - 5 {
        if {$code == 4} {
          set next [$decoder getPoint]
        } else {
          set next [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $point]} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $point x0 y0
          lassign $next x1 y1
          lappend shapes [list [$layer getRoutingLevel] \
            [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set point $next
        set joint([$decoder getJunctionId]) $point
      }
      6 - 7 {
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        lappend vias [list [$bottom getRoutingLevel] [$top getRoutingLevel] {*}$point]
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        set joint([$decoder getJunctionId]) $point
      }
      8 {
        # Router patches have no Tcl form in the decoder and add well under
        # 1 um2, so they are skipped
      }
      12 {
        break
      }
    }
  }
  return [list $shapes $vias]
}

# ---------------------------------------------------------------- pieces

proc antenna_find {parent node} {
  upvar $parent up
  while {$up($node) ne $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

proc antenna_join {parent a b} {
  upvar $parent up
  set ra [antenna_find up $a]
  set rb [antenna_find up $b]
  if {$ra ne $rb} {
    set up($ra) $rb
  }
}

proc antenna_touch {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Cumulative ratio at each routing level of every gate on a net, as a dict
# of iterm to a list of {layer ratio protected}; protected is 1 from the
# level at which a diffusion joins the gate. A net whose metal could not
# bring any of its gates to the floor is left out early and gives an empty
# dict.
proc antenna_net_ratios {net figures top_level dbu {floor 0.0}} {
  lassign [antenna_wire_shapes $net] wires vias
  set scale [expr {double($dbu) * $dbu}]

  # Nodes: wire shapes, then the pins of the net, then via pads
  set nodes $wires
  set kinds [lrepeat [llength $wires] wire]
  set total 0.0
  foreach shape $wires {
    lassign $shape level x0 y0 x1 y1
    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0) / $scale}]
  }
  set gate_pins {}
  set least_gate 1e30
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    set level 1
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set level [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    set diff [antenna_figure $figures [$master getName] [$mterm getName] diff]
    set gate [antenna_figure $figures [$master getName] [$mterm getName] gate]
    set partial [dict create]
    if {[dict exists $figures [$master getName]/[$mterm getName] metal]} {
      set partial [dict get $figures [$master getName]/[$mterm getName] metal]
      foreach area [dict values $partial] {
        set total [expr {$total + $area}]
      }
    }
    if {$gate > 0.0 && [$iterm isInputSignal]} {
      lappend gate_pins [list $iterm [llength $nodes] $gate]
      set least_gate [expr {min($least_gate, $gate)}]
    }
    set box [$iterm getBBox]
    lappend nodes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend kinds [list pin $diff $gate $partial]
  }
  if {![llength $gate_pins] || $total < $floor * $least_gate} {
    return {}
  }

  # A via is a pad on its lower and on its upper layer, joined once the
  # upper layer is built
  set links {}
  foreach via $vias {
    lassign $via low high x y
    lappend links [list [llength $nodes] [expr {[llength $nodes] + 1}] $high]
    lappend nodes [list $low $x $y $x $y] [list $high $x $y $x $y]
    lappend kinds pad pad
  }

  set count [llength $nodes]
  set by_level [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    dict lappend by_level [lindex $nodes $i 0] $i
  }
  set ratios [dict create]
  foreach entry $gate_pins {
    lassign $entry iterm node gate
    set cumulative($node) 0.0
    set protected($node) 0
  }
  for {set level 1} {$level <= $top_level} {incr level} {
    # Shapes of this level joined by overlap, then the vias that end here
    set here {}
    if {[dict exists $by_level $level]} {
      set here [dict get $by_level $level]
    }
    foreach i $here {
      foreach j $here {
        if {$j > $i && [antenna_touch [lindex $nodes $i] [lindex $nodes $j]]} {
          antenna_join parent $i $j
        }
      }
    }
    foreach link $links {
      lassign $link low high high_level
      if {$high_level == $level} {
        antenna_join parent $low $high
      }
    }

    # Each piece built so far: its metal on this level, with the macros'
    # own metal of that layer, its gates and its diffusions. Pins count
    # from the start, since gates and diffusions are there before any metal.
    set layer_name [[[ord::get_db_tech] findRoutingLayer $level] getName]
    array unset piece_metal
    array unset piece_gates
    array unset piece_diff
    for {set i 0} {$i < $count} {incr i} {
      set node_level [lindex $nodes $i 0]
      set kind [lindex $kinds $i]
      if {$kind eq "pad" || ($kind eq "wire" && $node_level > $level)} {
        continue
      }
      set root [antenna_find parent $i]
      if {![info exists piece_metal($root)]} {
        set piece_metal($root) 0.0
        set piece_gates($root) 0.0
        set piece_diff($root) 0.0
      }
      if {$kind eq "wire"} {
        if {$node_level == $level} {
          lassign [lindex $nodes $i] l x0 y0 x1 y1
          set piece_metal($root) [expr {$piece_metal($root) + ($x1 - $x0) * ($y1 - $y0) / $scale}]
        }
      } else {
        lassign $kind pin_kind pin_diff pin_gate partial
        set piece_diff($root) [expr {$piece_diff($root) + $pin_diff}]
        set piece_gates($root) [expr {$piece_gates($root) + $pin_gate}]
        if {[dict exists $partial $layer_name]} {
          set piece_metal($root) [expr {$piece_metal($root) + [dict get $partial $layer_name]}]
        }
      }
    }

    # The deck's own bound for a protecting diffusion
    foreach entry $gate_pins {
      lassign $entry iterm node gate
      set root [antenna_find parent $node]
      if {$piece_diff($root) > 0.16} {
        set protected($node) 1
      }
      if {!$protected($node)} {
        set cumulative($node) [expr {$cumulative($node) + $piece_metal($root) / max($piece_gates($root), $gate)}]
      }
      dict lappend ratios $iterm [list $layer_name [format %.1f $cumulative($node)] $protected($node)]
    }
  }
  return $ratios
}

# The worst ratio over the unprotected levels, as {ratio layer}
proc antenna_worst {ratios} {
  set worst 0.0
  set worst_layer ""
  foreach entry $ratios {
    lassign $entry layer ratio protected
    if {!$protected && $ratio > $worst} {
      set worst $ratio
      set worst_layer $layer
    }
  }
  return [list $worst $worst_layer]
}

# ---------------------------------------------------------------- query

# Every routed input of every SRAM with its worst estimated ratio, as
# {iterm ratio layer ratios}, worst first
proc antenna_sram_inputs {figures top_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set found {}
  set macros 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {![dict exists $nets $net]} {
        dict set nets $net [antenna_net_ratios $net $figures $top_level $dbu]
      }
      if {![dict exists [dict get $nets $net] $iterm]} {
        continue
      }
      set ratios [dict get $nets $net $iterm]
      lappend found [list $iterm {*}[antenna_worst $ratios] $ratios]
    }
  }
  if {!$macros || ![llength $found]} {
    utl::error FLW 51 "No routed SRAM input found for the antenna estimate ($macros macros)"
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Inputs whose estimate reaches the floor
proc antenna_sram_at_risk {figures top_layer floor} {
  set risky {}
  foreach entry [antenna_sram_inputs $figures $top_layer] {
    if {[lindex $entry 1] >= $floor} {
      lappend risky $entry
    }
  }
  return $risky
}

# Standard-cell inputs whose estimate reaches the floor, as {iterm ratio
# layer ratios}, worst first. Every routed signal net is read, and a net
# too short to reach the floor is left after its wire is read.
proc antenna_cell_inputs_at_risk {figures top_layer floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set found {}
  set read 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr read
    dict for {iterm ratios} [antenna_net_ratios $net $figures $top_level $dbu $floor] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [antenna_worst $ratios] worst layer
      if {$worst >= $floor} {
        lappend found [list $iterm $worst $layer $ratios]
      }
    }
  }
  if {!$read} {
    utl::error FLW 55 "No routed net found for the antenna estimate"
  }
  return [lsort -real -decreasing -index 1 $found]
}
