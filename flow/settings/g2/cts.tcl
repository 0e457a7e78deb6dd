# ============================================================================
# cts.tcl    Speed grade 2 clock tree settings
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# At 7.092 ns the read path keeps 7.092 + lead - 6.73 - 0.40 - 0.25 -
# 0.05 x 6.73 = lead - 0.628 ns, 0.07 ns at the release's lead of 0.70 ns.
# A lead of 0.85 ns leaves 0.22 ns there, and the data inputs then need
# 1.07 + 0.05 - 0.85 = 0.27 ns of hold delay. The branch of the release
# already brings the macros 0.79 to 0.82 ns ahead at this outline, inside
# the tolerance, so it needs no delay buffers.
set sram_lead           0.85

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

# ----------------------------------------------------------------------------
# Test clock inputs
# ----------------------------------------------------------------------------

# Mux and pin of each other clock that scan shift takes from clk
set test_clock_taps        {u_core/u_clk_rst/u_lnk_mux/u_cell A1}
