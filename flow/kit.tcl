# ============================================================================
# kit.tcl : IHP SG13G2 views read by every stage
# ============================================================================

set kit_platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Technology and cells, as sign-off reads them
set kit_tech_lef  $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef  $kit_platform/lef/sg13g2_stdcell.lef
set kit_slow_lib  $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_fast_lib  $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_typ_lib   $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_site      CoreSite

# SRAM macros of the design
set kit_macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}

proc kit_macro_lef {name} {
  return $::kit_sram/lef/$name.lef
}

proc kit_macro_lib {name corner} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  return $::kit_sram/lib/${name}_$suffix.lib
}

# Cells kept out of mapping and repair
set kit_dont_use {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
}

set kit_tie_high  {sg13g2_tiehi L_HI}
set kit_tie_low   {sg13g2_tielo L_LO}
set kit_min_buf   {sg13g2_buf_1 A X}
