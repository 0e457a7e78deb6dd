# ============================================================================
# cts.tcl    Speed grade 2 clock tree settings
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# At 7.092 ns the read path keeps 7.092 + lead - 6.73 - 0.40 - 0.25 -
# 0.05 x 6.73 = lead - 0.628 ns by the specification's margins, so the
# lead may not fall below 0.63 ns. The branch of the release brings the
# macros about 0.70 ns ahead on this outline and cannot bring them further,
# so the lead is held to 0.72 ns within 0.08 ns, 0.00 to 0.17 ns of read
# margin by that arithmetic. The data inputs then need 1.07 + 0.05 - 0.72 =
# 0.40 ns of hold delay.
set sram_lead           0.72
set sram_lead_tolerance 0.08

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

