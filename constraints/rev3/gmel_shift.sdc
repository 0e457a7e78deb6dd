# ============================================================================
# gmel_shift.sdc    Revision 3 scan shift mode constraints
# ============================================================================

# Shift times every register on clk through the test clock muxes, so no
# crossing of revision 2 is timed here, and the release's file holds as it
# stands
source constraints/gmel_shift.sdc
