# ============================================================================
# antenna_pins.tcl : SRAM inputs at risk as each metal is etched
# ============================================================================
#
# The cumulative antenna ratio of a gate is judged layer by layer, as the
# process builds the wiring. While a metal is etched, only the wiring on
# that layer and below joins the gate, so a diffusion (a driver's output or
# a diode) that joins the net through a higher layer does not yet protect
# it. For every SRAM input these procedures rebuild the routed wire of its
# net layer by layer, and add up the ratio of each layer that is etched
# while no diffusion joins the pin. The macro's own metal is taken from its
# LEF (ANTENNAPARTIALMETALAREA), the gate area from ANTENNAGATEAREA.
#
# The figure is an estimate. The wire is read as drawn centre lines with
# the layer's width, the router's patches are left out, and the macro's
# metal below Metal2 is not known.

# ---------------------------------------------------------------- LEF figures

# Gate area, diffusion area and partial metal area by layer of each pin
# that the LEF files give antenna figures for, keyed master/pin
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
  return $figures
}

proc antenna_figure {figures master pin key} {
  if {[dict exists $figures $master/$pin $key]} {
    return [dict get $figures $master/$pin $key]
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
        # A branch starts at a point of the wire read before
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
        # Patches of the router are not read: the decoder's rectangle has
        # no Tcl form, and a patch adds well under 1 um2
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

proc antenna_holds {shape x y} {
  lassign $shape level x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Cumulative ratio at each routing level for the gate of one macro input,
# as {level ratio protected}; protected is 1 from the level at which a
# diffusion joins the pin
proc antenna_pin_ratios {iterm figures top_level dbu} {
  set net [$iterm getNet]
  lassign [antenna_wire_shapes $net] wires vias

  # Nodes: wire shapes, then the pins of the net
  set nodes {}
  set kinds {}
  foreach shape $wires {
    lappend nodes $shape
    lappend kinds wire
  }
  set self -1
  foreach other [$net getITerms] {
    set mterm [$other getMTerm]
    set master [[$other getInst] getMaster]
    set level 1
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set level [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    set box [$other getBBox]
    if {$other eq $iterm} {
      set self [llength $nodes]
    }
    lappend nodes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set diff [antenna_figure $figures [$master getName] [$mterm getName] diff]
    set gate [antenna_figure $figures [$master getName] [$mterm getName] gate]
    lappend kinds [list pin $diff $gate]
  }

  # Each via is a pad on its lower and on its upper layer, joined once the
  # upper layer is built
  set links {}
  foreach via $vias {
    lassign $via low high x y
    lappend links [list [llength $nodes] [expr {[llength $nodes] + 1}] $high]
    lappend nodes [list $low $x $y $x $y] [list $high $x $y $x $y]
    lappend kinds pad pad
  }

  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  set gate_area [antenna_figure $figures [$master getName] $pin gate]
  if {$gate_area <= 0.0} {
    return {}
  }

  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set ratios {}
  set cumulative 0.0
  set protected 0
  for {set level 1} {$level <= $top_level} {incr level} {
    # Shapes of this level joined by overlap, then the vias that end here
    set here {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $nodes $i 0] == $level} {
        lappend here $i
      }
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

    # The piece of the pin: its metal on this level, its gates and diffusions
    set root [antenna_find parent $self]
    set metal 0.0
    set gates 0.0
    set diff 0.0
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $nodes $i 0] > $level || [antenna_find parent $i] ne $root} {
        continue
      }
      set kind [lindex $kinds $i]
      if {$kind eq "pad"} {
        continue
      }
      if {$kind eq "wire"} {
        if {[lindex $nodes $i 0] == $level} {
          lassign [lindex $nodes $i] l x0 y0 x1 y1
          set metal [expr {$metal + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
        }
      } else {
        lassign $kind pin_kind pin_diff pin_gate
        set diff [expr {$diff + $pin_diff}]
        set gates [expr {$gates + $pin_gate}]
      }
    }
    set layer_name [[[ord::get_db_tech] findRoutingLayer $level] getName]
    set metal [expr {$metal + [antenna_figure_layer $figures [$master getName] $pin $layer_name]}]
    if {$diff > 0.16} {
      set protected 1
    }
    if {!$protected} {
      set cumulative [expr {$cumulative + $metal / max($gates, $gate_area)}]
    }
    lappend ratios [list $layer_name [format %.1f $cumulative] $protected]
  }
  return $ratios
}

proc antenna_figure_layer {figures master pin layer} {
  if {[dict exists $figures $master/$pin metal $layer]} {
    return [dict get $figures $master/$pin metal $layer]
  }
  return 0.0
}

# ---------------------------------------------------------------- query

# Every routed input of every SRAM with its worst estimated ratio, as
# {iterm ratio layer ratios}, worst first
proc antenna_sram_inputs {figures top_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      set ratios [antenna_pin_ratios $iterm $figures $top_level $dbu]
      set worst 0.0
      set worst_layer ""
      foreach entry $ratios {
        lassign $entry layer ratio protected
        if {!$protected && $ratio > $worst} {
          set worst $ratio
          set worst_layer $layer
        }
      }
      lappend found [list $iterm $worst $worst_layer $ratios]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}
