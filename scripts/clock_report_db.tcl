# ============================================================================
# clock_report_db.tcl : clock report of a saved database
# ============================================================================

# A finished database has its extracted parasitics beside it, one SPEF a
# corner (6_final_slow.spef for 6_final.odb). The report reads those where
# both exist, and the placement estimate otherwise, and its first line
# names the source.
source flow/backend.tcl
set database $::env(FLOW_ODB)
backend_read_checkpoint $database
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC) 0
backend_set_rc

set prefix [file rootname $database]
if {[file exists ${prefix}_slow.spef] && [file exists ${prefix}_fast.spef]} {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  set source "extracted parasitics ([file tail $prefix]_slow.spef, [file tail $prefix]_fast.spef)"
} else {
  estimate_parasitics -placement
  set source "placement estimates (no extracted parasitics beside the database)"
}

source scripts/clock_report.tcl

set file [open $flow_reports/clock_skew.rpt]
set table [read $file]
close $file
set file [open $flow_reports/clock_skew.rpt w]
puts $file "Clock report of $database on $source"
puts -nonewline $file $table
close $file
utl::report "Clock report of $database on $source"
