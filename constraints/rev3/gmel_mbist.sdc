# ============================================================================
# gmel_mbist.sdc    Revision 3 memory BIST mode constraints
# ============================================================================

source constraints/rev3/gmel_mission.sdc

# ----------------------------------------------------------------------------
# Memory ports
# ----------------------------------------------------------------------------

# While BIST runs every macro is accessed through its BIST port at speed,
# so the BIST port enables are held high.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1" *] -filter "name == A_BIST_EN"]
