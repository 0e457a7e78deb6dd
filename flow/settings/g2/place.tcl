# ============================================================================
# place.tcl    Speed grade 2 placement and timing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Nets that reach more reset or scan enable pins than one buffer may drive
# are built as buffer trees after global placement, ahead of any repair,
# so that no reset grows into a chain of buffers
set signal_tree_pins      {RESET_B SCE}
set signal_tree_min_sinks 9
set signal_tree_tie_cells sg13g2_tie*
set signal_tree_fanout    8
set signal_tree_leaf_buffer sg13g2_buf_4
set signal_tree_buffer    sg13g2_buf_8
set signal_tree_prefix    signal_tree_
