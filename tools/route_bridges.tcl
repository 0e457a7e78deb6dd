# ============================================================================
# route_bridges.tcl    Antenna cure of the metal revision's route
# ============================================================================

# laypnr 0.25.0 cures antenna violations at the end of detailed_route with
# diodes or repeaters unless told otherwise. A metal-only change may add no
# cell, so its route cures them with metal bridges alone.
set metal_route_options {-bridge_antennas}
