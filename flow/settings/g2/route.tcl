# ============================================================================
# route.tcl    Speed grade 2 sizing ECO settings
# ============================================================================

# ----------------------------------------------------------------------------
# Sizing on the routed database
# ----------------------------------------------------------------------------

# The link inputs carry the hold delay that scan shift demands, so their
# setup has a few picoseconds to spare at 8.333 ns. Cells on the paths that
# the extracted layout leaves under this margin are sized up in place, and
# sign-off read 7 ps less than the flow's extraction on such a path.
set route_eco_setup_margin 0.03
