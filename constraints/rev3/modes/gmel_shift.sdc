# ============================================================================
# gmel_shift.sdc    Revision 3 scan shift mode
# ============================================================================

# In shift both the link tree and the ring tree carry clk through the test
# clock muxes, so the pair stays timed as one clock and no bound is added
source constraints/rev3/gmel_shift.sdc
