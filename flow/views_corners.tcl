# ============================================================================
# views_corners.tcl    Libraries and conditions of each view corner
# ============================================================================

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Core voltage, pad ring voltage in V and temperature in C, as the
# libraries give them, and the corner's name in the sign-off run
set corner_conditions {
  slow {1.08 3.0 125 slow_1p08V_125C}
  typ  {1.20 3.3 25  typ_1p20V_25C}
  fast {1.32 3.6 -40 fast_1p32V_m40C}
}

# The cells and macros come from the layout platform's copies, which
# sign-off times with. The kit's own standard-cell files are a later
# revision, on which the same routed netlist reads 25 to 45 ps less slack
# at the slow corner, so views written from those would not match the
# sign-off figures. The pad cells are the kit's, as in sign-off.
set corner_libs [dict create \
  slow [list \
    $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  typ [list \
    $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list \
    $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]

proc read_corner_libraries {corner} {
  if {![dict exists $::corner_libs $corner]} {
    error "no corner $corner, only [dict keys $::corner_libs]"
  }
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
}
