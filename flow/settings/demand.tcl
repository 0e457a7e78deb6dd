# ============================================================================
# demand.tcl    Sign-off corners of the hold demand sessions
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------

# Sign-off times the standard cells with the layout platform's Liberty
# (revision 0.1.3), whose delays differ from the kit's (0.1.4) by up to
# 0.03 ns on a link input path, so the sessions read the same files.
set demand_stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The kit has two pad libraries at each corner, one for the 1.2 V core and
# one for a 1.5 V core, so each is named here in full. A pattern takes both
# in the folder's order, and the one read last sets the pad delays. At the
# slow corner that was the 1.5 V core's, 0.33 ns faster on a link input pad.
set demand_corners {
  slow_1p08V_125C  {io slow_1p08V_3p0V_125C  sram slow_1p08V_125C}
  typ_1p20V_25C    {io typ_1p2V_3p3V_25C     sram typ_1p20V_25C}
  fast_1p32V_m40C  {io fast_1p32V_3p6V_m40C  sram fast_1p32V_m55C}
}
set demand_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Corner extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. Sign-off scales their
# capacitance by 1.12 at its slow corner and 0.88 at its fast one, and the
# grade's final timing does the same.
set final_capacitance_scale {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Agreement with sign-off
# ----------------------------------------------------------------------------

set demand_tolerance 0.02
