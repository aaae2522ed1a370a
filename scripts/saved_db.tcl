# ============================================================================
# saved_db.tcl : a saved database with its parasitics, for the reports
# ============================================================================

# Reads FLOW_ODB with the mode SDC and the clocks propagated, and the
# extracted slow and fast SPEF files beside it (6_final_slow.spef for
# 6_final.odb) where both exist. Without them it stops when extracted
# parasitics are required and otherwise takes the placement estimate.
# Returns the source of the parasitics in words, for a report's first line.
source flow/backend.tcl

proc saved_db_read {require_extracted} {
  set database $::env(FLOW_ODB)
  backend_read_checkpoint $database
  set ::clock_tree_built 1
  flow_read_sdc $::env(FLOW_SDC) 0
  backend_set_rc
  set prefix [file rootname $database]
  if {[file exists ${prefix}_slow.spef] && [file exists ${prefix}_fast.spef]} {
    read_spef -corner slow ${prefix}_slow.spef
    read_spef -corner fast ${prefix}_fast.spef
    return "extracted parasitics ([file tail $prefix]_slow.spef, [file tail $prefix]_fast.spef)"
  }
  if {$require_extracted} {
    utl::error FLW 135 "no extracted parasitics ${prefix}_slow.spef and ${prefix}_fast.spef beside $database"
  }
  estimate_parasitics -placement
  return "placement estimates (no extracted parasitics beside the database)"
}
