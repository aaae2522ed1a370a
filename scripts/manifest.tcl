# ============================================================================
# manifest.tcl : manifest of the hand-off folder
# ============================================================================

# Arguments: hand-off folder, design, run name, commit, final database
if {[llength $argv] != 5} {
  puts "FAIL usage: tclsh scripts/manifest.tcl FOLDER DESIGN RUN COMMIT DATABASE"
  exit 1
}
lassign $argv folder design run commit database

# ---------------------------------------------------------------- contents
set d $design
set views [list \
  $d.gds                      "finish stage"        "Layout of the block, streamed from the final DEF" \
  $d.lef                      "block_views"         "Abstract: notched outline as OVERLAP, pins, Metal1 to TopMetal1 blocked" \
  ${d}_func_slow.lib          "model_func_slow"     "Timing model, both domains on, slow corner (1.08 V, 125 C)" \
  ${d}_func_fast.lib          "model_func_fast"     "Timing model, both domains on, fast corner (1.32 V, -40 C)" \
  ${d}_sw_off_slow.lib        "model_sw_off_slow"   "Timing model, VDD_SW off, always-on arcs only, slow corner" \
  ${d}_sw_off_fast.lib        "model_sw_off_fast"   "Timing model, VDD_SW off, always-on arcs only, fast corner" \
  $d.v                        "block_views"         "Netlist without fill, decap and antenna cells" \
  ${d}_physical.v             "block_views"         "Netlist with every cell and the supply connections" \
  ${d}_slow.spef              "finish stage"        "Parasitics, slow corner" \
  ${d}_typical.spef           "finish stage"        "Parasitics, typical corner" \
  ${d}_fast.spef              "finish stage"        "Parasitics, fast corner" \
  ${d}_func.sdc               "sdc_func"            "Constraints, functional mode, written out on the final database" \
  ${d}_sw_off.sdc             "sdc_sw_off"          "Constraints, VDD_SW off with clamps closed, written out likewise" \
  ${d}_shift.sdc              "sdc_shift"           "Constraints, scan shift at 20 MHz, written out likewise" \
  ${d}_capture.sdc            "sdc_capture"         "Constraints, scan capture at 20 MHz, written out likewise" \
  constraints/func.sdc        "repository"          "Functional mode file as the flow reads it" \
  constraints/sw_off.sdc      "repository"          "VDD_SW off mode file as the flow reads it" \
  constraints/shift.sdc       "repository"          "Scan shift mode file as the flow reads it" \
  constraints/capture.sdc     "repository"          "Scan capture mode file as the flow reads it" \
  constraints/$d.sdc          "repository"          "Clocks, ports and crossings, sourced by every mode file" \
  upf/$d.upf                  "repository"          "Power domains, supplies and isolation, as the flow reads them" \
  SHA256SUMS                  "make handoff"        "SHA-256 of every file above" \
]

# ---------------------------------------------------------------- files
set found {}
set pending [list $folder]
while {[llength $pending]} {
  set pending [lassign $pending current]
  foreach path [lsort [glob -nocomplain -directory $current *]] {
    if {[file isdirectory $path]} {
      lappend pending $path
    } else {
      lappend found [string range $path [expr {[string length $folder] + 1}] end]
    }
  }
}

set failures 0
set listed {}
foreach {name source description} $views {
  lappend listed $name
  if {$name ni $found} {
    puts "FAIL $folder/$name is missing"
    incr failures
  }
}
foreach name $found {
  if {$name ni $listed && $name ne "MANIFEST.txt"} {
    puts "FAIL $folder/$name has no entry in the manifest"
    incr failures
  }
}
if {$failures} {
  exit 1
}

# ---------------------------------------------------------------- write
# The corners' SPEF files differ only in the capacitance unit
proc spef_unit {path} {
  set file [open $path]
  set unit "no *C_UNIT"
  for {set i 0} {$i < 40 && [gets $file line] >= 0} {incr i} {
    if {[regexp {^\*C_UNIT\s+(.*\S)} $line -> value]} {
      set unit "*C_UNIT $value"
      break
    }
  }
  close $file
  return $unit
}

set file [open $folder/MANIFEST.txt w]
puts $file "$design hand-off views"
puts $file ""
puts $file [format "%-10s %s" Run $run]
puts $file [format "%-10s %s" Commit $commit]
puts $file [format "%-10s %s" Database $database]
puts $file ""
puts $file "The timing models and written-out constraints come from OpenROAD sessions"
puts $file "on the final database, one corner and one mode each; the source column"
puts $file "names the session log in the views folder. The mode files under"
puts $file "constraints/ source the sign-off tool's sdc.tcl for at_mean_arrival, which"
puts $file "is not part of this folder; the written-out files need nothing else."
puts $file "The kit has no tap cell, so neither netlist holds one."
puts $file ""
puts $file [format "%-32s %12s  %-18s %s" File Bytes Source Contents]
foreach {name source description} $views {
  if {[string match *.spef $name]} {
    append description " ([spef_unit $folder/$name])"
  }
  puts $file [format "%-32s %12d  %-18s %s" $name [file size $folder/$name] $source $description]
}
close $file
puts "Manifest: $folder/MANIFEST.txt, [llength $listed] files"
