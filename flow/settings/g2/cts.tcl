# ============================================================================
# cts.tcl    Speed grade 2 clock tree settings
# ============================================================================

# ----------------------------------------------------------------------------
# Report clock divider
# ----------------------------------------------------------------------------

# The divider register takes its clock from the core tree net nearest it
# that brings the report registers level with the core registers that
# launch into them, and is upsized for a sharp edge into the test clock mux
set divider_register       {u_core/u_clk_rst/rpt_div_q$_DFF_PN0_}
set divider_master         sg13g2_sdfrbpq_2
set divider_offset         0.0
set divider_tap_radius     3000.0
set divider_tap_candidates 64
set divider_mux            u_core/u_clk_rst/u_rpt_mux/u_cell
set divider_side_buffer    sg13g2_buf_2
