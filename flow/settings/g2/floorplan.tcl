# ============================================================================
# floorplan.tcl    Speed grade 2 outline settings
# ============================================================================

# ----------------------------------------------------------------------------
# Utilization ceiling
# ----------------------------------------------------------------------------

# The grade keeps release 1.0's core of 2,116.80 um, whatever side the
# rule would derive, so routed cells and macros may take 53.0% of it:
#
#   core          2,116.80 x 2,116.80     = 4,480,842 um2
#   at 53.0%                               = 2,374,846 um2
#   macros                                 = 1,387,180 um2
#   standard cells                        <=   987,666 um2
set core_utilization_max 0.530
