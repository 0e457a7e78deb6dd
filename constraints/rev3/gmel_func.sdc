# ============================================================================
# gmel_func.sdc    Revision 3 functional mode constraints
# ============================================================================

source constraints/rev3/gmel_mission.sdc

# ----------------------------------------------------------------------------
# Memory ports
# ----------------------------------------------------------------------------

# In operation every macro is accessed through its functional port, so the
# BIST port enables are held low.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1" *] -filter "name == A_BIST_EN"]
