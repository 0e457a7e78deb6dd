# ============================================================================
# gmel_mbist.sdc    Metal revision's mbist mode, for its views
# ============================================================================

# The release's mode file as it stands, then the metal revision's bound on
# the link-ring crossing, in the order that its sign-off reads them
source constraints/gmel_mbist.sdc
source constraints/rev1_metal/gmel_link_ring.sdc
