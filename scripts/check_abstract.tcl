# ============================================================================
# check_abstract.tcl : outline, notch and antenna values of the abstract
# ============================================================================

if {[llength $argv] != 2} {
  puts "FAIL usage: tclsh scripts/check_abstract.tcl LEF DEF"
  exit 1
}
lassign $argv lef_path def_path

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# ============================================================================
# Outline and pin nets from the DEF
# ============================================================================

set dbu 0
set outline {}
set file [open $def_path]
set text ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^\s*DIEAREA} $line] || $text ne ""} {
    append text " $line"
    if {[string first ";" $line] >= 0} {
      break
    }
  }
}
foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
  lappend outline [list $x $y]
}
if {$dbu == 0 || [llength $outline] < 2} {
  puts "FAIL no UNITS or DIEAREA in $def_path"
  exit 1
}

# A DEF rectangle is given by two corners
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}

# Cell pins on the net of each block pin. A net's connections run from its
# name to its first option and can span several lines.
set data [read $file]
close $file
set position [string first "\nNETS " $data]
set last [string first "\nEND NETS" $data]
if {$position < 0 || $last < 0} {
  puts "FAIL no NETS in $def_path"
  exit 1
}
set reached [dict create]
while {[set position [string first "( PIN " $data $position]] >= 0 && $position < $last} {
  set begin [string last "- " $data $position]
  set option [string first "+" $data $position]
  set end [string first ";" $data $position]
  if {$option >= 0 && $option < $end} {
    set end $option
  }
  set cells 0
  set names {}
  foreach {-> component name} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [string range $data $begin $end]] {
    if {$component eq "PIN"} {
      lappend names $name
    } else {
      incr cells
    }
  }
  foreach name $names {
    dict set reached $name $cells
  }
  incr position
}
unset data

proc area {points} {
  set twice 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($twice) / 2.0}]
}

# Sutherland-Hodgman against the four sides of a rectangle
proc clip {points rect} {
  lassign $rect x0 y0 x1 y1
  foreach {axis bound keep} [list 0 $x0 ge 1 $y0 ge 0 $x1 le 1 $y1 le] {
    set result {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $points [expr {($i + $count - 1) % $count}]]
      set b [lindex $points $i]
      set a_in [expr {$keep eq "ge" ? [lindex $a $axis] >= $bound : [lindex $a $axis] <= $bound}]
      set b_in [expr {$keep eq "ge" ? [lindex $b $axis] >= $bound : [lindex $b $axis] <= $bound}]
      if {$a_in != $b_in} {
        set t [expr {double($bound - [lindex $a $axis]) / ([lindex $b $axis] - [lindex $a $axis])}]
        set other [expr {1 - $axis}]
        set value [expr {[lindex $a $other] + $t * ([lindex $b $other] - [lindex $a $other])}]
        lappend result [expr {$axis == 0 ? [list $bound $value] : [list $value $bound]}]
      }
      if {$b_in} {
        lappend result $b
      }
    }
    set points $result
    if {![llength $points]} {
      return {}
    }
  }
  return $points
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# Area of a rectangle that lies outside the outline
proc outside {rect} {
  set inside [expr {[llength [clip $::outline $rect]] ? [area [clip $::outline $rect]] : 0.0}]
  return [expr {[rect_area $rect] - $inside}]
}

set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set bbox [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set outline_area [area $outline]
set notch_area [expr {[rect_area $bbox] - $outline_area}]
puts [format "Outline: %d corners, bounding box %.3f x %.3f um, area %.0f um2, outside it in the box %.0f um2" \
  [llength $outline] [expr {[lindex $bbox 2] / double($dbu)}] [expr {[lindex $bbox 3] / double($dbu)}] \
  [expr {$outline_area / $dbu / $dbu}] [expr {$notch_area / $dbu / $dbu}]]

# ============================================================================
# Abstract
# ============================================================================

set size {}
set obs [dict create]
set pins [dict create]
set section ""
set layer ""
set file [open $lef_path]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set pins $pin [dict create use SIGNAL direction "" gate 0.0 diffusion 0.0 rects {}]
  } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$section eq "pin" && [regexp {^ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
    set kind [dict get {GATE gate DIFF diffusion} $kind]
    dict set pins $pin $kind [expr {max([dict get $pins $pin $kind], $value)}]
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {[regexp {^END\s*$} $line] && $section eq "obs"} {
    set section ""
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$section eq "obs"} {
      dict lappend obs $layer $rect
    } elseif {$section eq "pin"} {
      dict with pins $pin {
        lappend rects [list $layer $rect]
      }
    }
  }
}
close $file

if {$size eq ""} {
  puts "FAIL no SIZE in $lef_path"
  exit 1
}
if {$size ne [lrange $bbox 2 3] || [lrange $bbox 0 1] ne {0 0}} {
  fail "SIZE [join $size { BY }] is not the DEF's die box $bbox"
}

# ---------------------------------------------------------------- outline
if {![dict exists $obs OVERLAP]} {
  fail "no OVERLAP rectangles: the outline is only the bounding box"
} else {
  set rects [dict get $obs OVERLAP]
  set total 0.0
  foreach rect $rects {
    set total [expr {$total + [rect_area $rect]}]
    if {[outside $rect] > 0.5} {
      fail "OVERLAP rectangle $rect reaches outside the outline"
    }
  }
  for {set i 0} {$i < [llength $rects]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
      lassign [lindex $rects $i] ax0 ay0 ax1 ay1
      lassign [lindex $rects $j] bx0 by0 bx1 by1
      if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
        fail "OVERLAP rectangles [lindex $rects $i] and [lindex $rects $j] overlap"
      }
    }
  }
  if {abs($total - $outline_area) > 0.5} {
    fail [format "OVERLAP covers %.0f um2 of the outline's %.0f um2" [expr {$total / $dbu / $dbu}] [expr {$outline_area / $dbu / $dbu}]]
  }
  puts [format "OVERLAP: %d rectangles, %.0f um2" [llength $rects] [expr {$total / $dbu / $dbu}]]
}

# ---------------------------------------------------------------- obstructions
if {[dict size $obs] < 2} {
  fail "no routing obstructions"
}
dict for {layer rects} $obs {
  if {$layer eq "OVERLAP"} {
    continue
  }
  set total 0.0
  set beyond 0.0
  set count 0
  foreach rect $rects {
    set total [expr {$total + [rect_area $rect]}]
    set out [outside $rect]
    if {$out > 0.5} {
      set beyond [expr {$beyond + $out}]
      incr count
    }
  }
  puts [format "OBS %-10s %4d rectangles, %10.0f um2, %4d reach outside the outline (%.0f um2)" \
    $layer [llength $rects] [expr {$total / $dbu / $dbu}] $count [expr {$beyond / $dbu / $dbu}]]
  if {$count} {
    fail "$layer obstructions cover [format %.0f [expr {$beyond / $dbu / $dbu}]] um2 outside the outline (the notch)"
  }
}

# ---------------------------------------------------------------- pins
# Side of each outline edge by its outward normal, from the sense of the
# outline (counter-clockwise when the signed area is positive). Edges off
# the bounding box are the notch's.
set count [llength $outline]
set signed 0.0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
  set signed [expr {$signed + double($x0) * $y1 - double($x1) * $y0}]
}
set edges {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
  if {$x0 == $x1 && $y0 == $y1} {
    continue
  }
  set forward [expr {($y1 > $y0 || $x1 > $x0) == ($signed > 0)}]
  if {$x0 == $x1} {
    set side [expr {$forward ? "east" : "west"}]
    set on_box [expr {$x0 == [lindex $bbox 0] || $x0 == [lindex $bbox 2]}]
  } else {
    set side [expr {$forward ? "south" : "north"}]
    set on_box [expr {$y0 == [lindex $bbox 1] || $y0 == [lindex $bbox 3]}]
  }
  set side [expr {$on_box ? "$side edge" : "notch edge facing $side"}]
  lappend edges [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $side]
}

set sides [dict create]
dict for {pin fields} $pins {
  set use [dict get $fields use]
  foreach entry [dict get $fields rects] {
    lassign $entry layer rect
    lassign $rect x0 y0 x1 y1
    if {[outside $rect] > 0.5} {
      fail "pin $pin reaches outside the outline"
    }
    set where "inside"
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1 side
      if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1} {
        set where $side
      } elseif {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1} {
        set where $side
      }
    }
    if {$use eq "SIGNAL" && $where eq "inside"} {
      fail "signal pin $pin on $layer is not on the outline"
    }
    dict incr sides "$use $layer $where"
  }
}
if {![dict size $sides]} {
  fail "no pins"
}
dict for {key number} $sides {
  puts "Pins: $number on $key"
}

# ---------------------------------------------------------------- antenna values
# An input that reaches no cell in the DEF has nothing to protect and must
# carry no values
proc examples {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text " and [expr {[llength $names] - 5}] more"
  }
  return $text
}

set gate_pins {}
set diffusion_pins {}
set open_pins {}
set no_gate {}
set no_diffusion {}
set stray {}
dict for {pin fields} $pins {
  dict with fields {}
  if {$use in {POWER GROUND}} {
    continue
  }
  if {![dict exists $reached $pin]} {
    fail "pin $pin is on no net of the DEF"
    continue
  }
  set connected [expr {[dict get $reached $pin] > 0}]
  if {$direction eq "INPUT" && !$connected} {
    if {$gate > 0 || $diffusion > 0} {
      lappend stray $pin
    } else {
      lappend open_pins $pin
    }
  } elseif {$direction eq "INPUT"} {
    if {$gate > 0} {
      lappend gate_pins $pin
    } else {
      lappend no_gate $pin
    }
  } elseif {$direction eq "OUTPUT"} {
    if {$diffusion > 0} {
      lappend diffusion_pins $pin
    } else {
      lappend no_diffusion $pin
    }
  } else {
    fail "signal pin $pin has direction '$direction', and only INPUT and OUTPUT are checked"
  }
}
puts "Antenna values: [llength $gate_pins] inputs with gate area, [llength $diffusion_pins] outputs with diffusion area,\
  [llength $open_pins] inputs connected to nothing without values"
if {[llength $no_gate]} {
  fail "inputs that reach a cell but carry no ANTENNAGATEAREA: [llength $no_gate] ([examples $no_gate])"
}
if {[llength $no_diffusion]} {
  fail "outputs that carry no ANTENNADIFFAREA: [llength $no_diffusion] ([examples $no_diffusion])"
}
if {[llength $stray]} {
  fail "inputs connected to nothing that carry antenna values: [llength $stray] ([examples $stray])"
}

if {[llength $failures]} {
  puts "FAIL $lef_path: [llength $failures] problems"
  exit 1
}
puts "PASS $lef_path: obstructions and OVERLAP lie within the notched outline, and every connected signal pin has its antenna value"
