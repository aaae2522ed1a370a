# ============================================================================
# check_model.tcl : arcs of a block timing model
# ============================================================================

# Arguments: the Liberty file, then any number of pin patterns that must
# have no arc, either on the pin itself or as its related pin.
if {[llength $argv] < 1} {
  puts "FAIL usage: tclsh scripts/check_model.tcl LIB ?PATTERN ...?"
  exit 1
}
set patterns [lassign $argv lib_path]

set arcs {}
set pins {}
set pin ""
set file [open $lib_path]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    lappend pins $pin
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    lappend arcs [list $pin "" combinational]
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related] && [llength $arcs]} {
    lset arcs end 1 $related
  } elseif {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?} $line -> type] && [llength $arcs]} {
    lset arcs end 2 $type
  }
}
close $file

if {![llength $arcs]} {
  puts "FAIL $lib_path: no timing arcs"
  exit 1
}

set types [dict create]
set timed [dict create]
set forbidden {}
foreach arc $arcs {
  lassign $arc to from type
  dict incr types $type
  dict set timed $to 1
  dict set timed $from 1
  foreach pattern $patterns {
    if {[string match $pattern $to] || [string match $pattern $from]} {
      lappend forbidden "$from -> $to ($type)"
    }
  }
}

set untimed [lmap name $pins {expr {[dict exists $timed $name] ? [continue] : $name}}]
puts "$lib_path: [llength $arcs] arcs on [llength $pins] pins"
dict for {type count} $types {
  puts [format "  %-22s %4d" $type $count]
}
puts "  pins without an arc: [llength $untimed]"

if {[llength $patterns]} {
  if {[llength $forbidden]} {
    puts "FAIL [llength $forbidden] arcs at $patterns, for example:"
    foreach arc [lrange $forbidden 0 4] {
      puts "  $arc"
    }
    exit 1
  }
  puts "PASS no arc at $patterns"
}
