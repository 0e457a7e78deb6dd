# ============================================================================
# route.tcl    Speed grade 2 routing repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The link inputs carry the hold delay that scan shift demands, so their
# setup has little to spare at 8.333 ns, and the global routes' estimate
# read 0.13 ns better there than the extracted layout. Setup is repaired
# to that much margin, hold to the release's.
set route_setup_margin  0.15
