# ============================================================================
# platform.tcl : kit views, corners and cell choices
# ============================================================================

set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef     $platform/lef/sg13g2_tech.lef
set cell_lef     $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set site         CoreSite

# Corner         standard cells                      SRAM suffix
set all_corners {
    slow         sg13g2_stdcell_slow_1p08V_125C     slow_1p08V_125C
    typ          sg13g2_stdcell_typ_1p20V_25C       typ_1p20V_25C
    fast         sg13g2_stdcell_fast_1p32V_m40C     fast_1p32V_m55C
}

# Layout repairs at the slow and fast corners; timing views are written at
# all three.
set layout_corners {slow fast}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Clock gates come only from the RTL's wrapper, and the design has no
# latches. sg13g2_dfrbp_2 is barred as in the kit's own flow settings.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Flip-flop          scan twin
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set tie_high  {sg13g2_tiehi L_HI}
set tie_low   {sg13g2_tielo L_LO}
set fillers   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Layer  x pitch  y pitch  x offset  y offset
# The kit's own tracks miss the cells' pin grid on Metal1 to Metal5.
set tracks {
    Metal1     0.48  0.42  0.0   0.0
    Metal2     0.48  0.42  0.0   0.0
    Metal3     0.48  0.42  0.0   0.0
    Metal4     0.48  0.42  0.0   0.0
    Metal5     0.48  0.42  0.0   0.0
    TopMetal1  2.28  2.28  1.46  1.46
    TopMetal2  4.0   4.0   2.0   2.0
}
