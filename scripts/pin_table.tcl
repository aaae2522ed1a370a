# ============================================================================
# pin_table.tcl : pin and supply tap tables from the layout
# ============================================================================

set database $::env(FLOW_ODB)
set table    $::env(PIN_TABLE)
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format "%.3f" [expr {$value / double($::dbu)}]]
}

# One reStructuredText simple table, columns sized to their widest cell
proc rst_table {headings rows aligns} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach line [concat [list $headings] {{}} $rows] {
    if {![llength $line]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $line width $widths align $aligns {
      lappend cells [format [expr {$align eq "right" ? "%*s" : "%-*s"}] $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# ============================================================================
# Die edges
# ============================================================================

# Repeated points and points along a straight side are dropped, so that
# each edge below is one whole side of the die
set outline [$block getDieAreaPolygon]
set points  [$outline getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set corner [list [$point x] [$point y]]
  if {$corner ne [lindex $corners end]} {
    lappend corners $corner
  }
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set kept {}
set count [llength $corners]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $corners [expr {($i + $count - 1) % $count}]] ax ay
  lassign [lindex $corners $i] bx by
  lassign [lindex $corners [expr {($i + 1) % $count}]] cx cy
  if {($bx - $ax) * ($cy - $by) != ($by - $ay) * ($cx - $bx)} {
    lappend kept [list $bx $by]
  }
}
set corners $kept
if {[llength $corners] < 4} {
  error "die outline of $database has [llength $corners] corners"
}

set die   [$block getDieArea]
set edges {}
set count [llength $corners]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $corners $i] ax ay
  lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
  if {$ay == $by} {
    lappend edges [list horizontal $ay [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]
  } elseif {$ax == $bx} {
    lappend edges [list vertical $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
  } else {
    error "die outline of $database has a slanted edge"
  }
}

# Edge that a pin shape touches from inside, as {key title}, or empty
proc pin_edge {box} {
  foreach edge $::edges {
    lassign $edge kind position low high
    if {$kind eq "horizontal"} {
      if {[$box xMin] < $low || [$box xMax] > $high} {
        continue
      }
      if {[$box yMax] == $position} {
        set facing north
      } elseif {[$box yMin] == $position} {
        set facing south
      } else {
        continue
      }
      set outer [expr {$position == [$::die yMin] || $position == [$::die yMax]}]
      set line "y = [um $position] um"
    } else {
      if {[$box yMin] < $low || [$box yMax] > $high} {
        continue
      }
      if {[$box xMax] == $position} {
        set facing east
      } elseif {[$box xMin] == $position} {
        set facing west
      } else {
        continue
      }
      set outer [expr {$position == [$::die xMin] || $position == [$::die xMax]}]
      set line "x = [um $position] um"
    }
    if {$outer} {
      set title "The $facing edge ($line)"
    } else {
      set title "The notch edge at $line, facing $facing,"
    }
    return [list "$kind $position $low" $title]
  }
  return {}
}

# ============================================================================
# Signal pins by edge
# ============================================================================

set sides {}
set titles [dict create]
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "pin $name has [llength $pins] placements"
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pin $name is not placed"
  }
  set boxes [$pin getBoxes]
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set edge [pin_edge $box]
  if {![llength $edge]} {
    error "pin $name at ([um [$box xMin]] [um [$box yMin]]) lies on no edge of the die"
  }
  lassign $edge key title
  dict set titles $key $title
  lassign $key kind
  set along [expr {$kind eq "horizontal" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
  dict lappend sides $key [list $along $name $direction [[$box getTechLayer] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    "[um [$box getDX]] x [um [$box getDY]]"]
  incr signal_count
}
if {!$signal_count} {
  error "$database holds no signal pins"
}

set text {}
set placed 0
foreach key [lsort -dictionary [dict keys $sides]] {
  set rows {}
  foreach entry [lsort -integer -index 0 [dict get $sides $key]] {
    lappend rows [lrange $entry 1 end]
  }
  lassign $key kind
  set order [expr {$kind eq "horizontal" ? "west to east" : "south to north"}]
  lappend text "[dict get $titles $key] holds [llength $rows] pins, listed $order."
  lappend text ""
  lappend text [rst_table {Pin Dir Layer {x (um)} {y (um)} {Shape (um)}} $rows \
    {left left left right right left}]
  lappend text ""
  incr placed [llength $rows]
}
if {$placed != $signal_count} {
  error "$placed of $signal_count signal pins are in the tables"
}
set signal_text [join $text \n]

# ============================================================================
# Supply taps
# ============================================================================

set rows {}
set tap_counts {}
foreach name {VDD_SW VDD_AON VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply pin $name"
  }
  set taps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend taps [list [$box yMin] [$box xMin] $name [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        "[um [$box getDX]] x [um [$box getDY]]"]
    }
  }
  if {![llength $taps]} {
    error "supply pin $name has no shape"
  }
  foreach tap [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $taps]] {
    lappend rows [lrange $tap 2 end]
  }
  lappend tap_counts "[llength $taps] $name"
}
set supply_text [rst_table {Net Layer {x (um)} {y (um)} {Shape (um)}} $rows \
  {left left right right left}]

# ============================================================================
# Table file
# ============================================================================

# The run label is free text from make, for example "run 22"
set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
set source "the database"
if {[info exists ::env(PIN_TABLE_RUN)] && $::env(PIN_TABLE_RUN) ne ""} {
  set source "the layout of $::env(PIN_TABLE_RUN), database"
}
set banner [string repeat = 75]
set content [join [list \
  ".. $banner" \
  ".. pin_table.rst : pin and supply tap positions of the layout" \
  ".. $banner" \
  "" \
  ".. Written by scripts/pin_table.tcl (make pin-table) from $source" \
  ".. $database (sha256 $digest). Do not edit by hand." \
  "" \
  ".. start of signal pins" \
  "" \
  $signal_text \
  ".. end of signal pins" \
  "" \
  ".. start of supply taps" \
  "" \
  $supply_text \
  "" \
  ".. end of supply taps" \
  ""] \n]

set partial $table.partial
set out [open $partial w]
puts -nonewline $out $content
close $out
file rename -force $partial $table
puts "Pin table: $signal_count signal pins on [dict size $sides] edges, supply taps [join $tap_counts {, }], written to $table"
