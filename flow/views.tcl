# ============================================================================
# views.tcl : timing model of the finished block
# ============================================================================

source flow/common.tcl
source flow/domains.tcl

# One corner and one power state per session: with both corners loaded,
# the fast model took the slow corner's clock-to-output delays
set corner $::env(FLOW_CORNER)
set state  $::env(FLOW_STATE)

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $kit_macros {
  read_lef [kit_macro_lef $macro]
}
read_liberty [dict get [list slow $kit_slow_lib fast $kit_fast_lib] $corner]
foreach macro $kit_macros {
  read_liberty [kit_macro_lib $macro $corner]
}
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)

# ============================================================================
# Power state
# ============================================================================

# With VDD_SW off the SDC closes the clamps, but the cells on the switched
# supply are still timed. They are unpowered, so their arcs are disabled;
# otherwise the model keeps the sample and scan inputs' checks at the
# switched flops.
if {$state eq "sw_off"} {
  domain_read_upf $::env(FLOW_UPF)
  set switched_net [domain_power_net PD_SW]
  set unpowered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "POWER" && $net ne "NULL" && [$net getName] eq $switched_net} {
        lappend unpowered [sta::find_instance [$inst getName]]
        break
      }
    }
  }
  set_disable_timing $unpowered
  utl::report "Timing disabled on [llength $unpowered] cells of $switched_net"
}

# ============================================================================
# Constraints
# ============================================================================

# A block timing model counts the input drivers into every arc, so the
# SDC's drivers are left out here and the integrating design sets its own
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC) 0

# ============================================================================
# Model
# ============================================================================

set library haugesund_demod_${state}_$corner
write_timing_model -library_name $library $flow_out/$library.lib
