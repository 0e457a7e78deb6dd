# ============================================================================
# place.tcl    Speed grade 2 placement and timing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Nets that reach this many reset or scan enable pins are built as buffer
# trees after global placement, ahead of any repair
set signal_tree_pins      {RESET_B SCE}
set signal_tree_min_sinks 64
set signal_tree_fanout    8
set signal_tree_leaf_buffer sg13g2_buf_4
set signal_tree_buffer    sg13g2_buf_8
set signal_tree_prefix    signal_tree_
