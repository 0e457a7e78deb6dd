# ============================================================================
# gmel_mbist.sdc    Revision 3 BIST mode with the link-ring bound
# ============================================================================

# The layout's mode file as it stands, then the bound on the link-ring
# crossing, which sign-off, the views and the pin tables read after it
source constraints/rev3/gmel_mbist.sdc
source constraints/rev1_metal/gmel_link_ring.sdc
