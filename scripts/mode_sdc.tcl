# ============================================================================
# mode_sdc.tcl : constraints of one mode written out plainly
# ============================================================================

source flow/common.tcl

# The mode files take their port budgets from the mean clock arrival of the
# routed tree. Written out at the slow corner, the reference pins are fixed
# and the file needs neither the sign-off tool's sdc.tcl nor the flow.
flow_read_views
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)

set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC) 0
set written $::env(FLOW_SDC_OUT).new
write_sdc -no_timestamp $written

# The written file must name only objects of this design. It takes its
# name once it has been read back.
flow_read_sdc $written 0
file rename -force $written $::env(FLOW_SDC_OUT)
