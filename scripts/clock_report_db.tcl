# ============================================================================
# clock_report_db.tcl : clock report of a saved database
# ============================================================================

# A finished database has its extracted parasitics beside it, one SPEF a
# corner (6_final_slow.spef for 6_final.odb). The report reads those where
# both exist, and the placement estimate otherwise, and its first line
# names the source.
source scripts/saved_db.tcl
set database $::env(FLOW_ODB)
set source [saved_db_read 0]

source scripts/clock_report.tcl

set file [open $flow_reports/clock_skew.rpt]
set table [read $file]
close $file
set file [open $flow_reports/clock_skew.rpt w]
puts $file "Clock report of $database on $source"
puts -nonewline $file $table
close $file
utl::report "Clock report of $database on $source"
