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


# ----------------------------------------------------------------------------
# Functional link clock delay
# ----------------------------------------------------------------------------

# The functional branch of the link clock, from its pad to the mux's
# functional input, is lengthened by clock buffers until the 25 link
# capture registers take their clock this much later at the slow corner in
# func. Shift clocks them through the mux's test input and does not move.
# The derivation is in the specification's section on the grade.
set link_delay            0.30
set link_delay_tolerance  0.08
set link_delay_pin        u_core/u_clk_rst/u_lnk_mux/u_cell/A0
set link_delay_buffer     sg13g2_buf_4
set link_delay_buffers    8
set link_capture_registers {u_core/u_link_rx/dark_q* u_core/u_link_rx/scat_q* u_core/u_link_rx/lval_q*}
set link_capture_count    25

# ----------------------------------------------------------------------------
# Link input repair margin
# ----------------------------------------------------------------------------

# Hold repair pads every end that has setup to spare, so the link inputs
# keep in hand what sign-off must still find on them. Repair on global
# routes reads them 0.13 ns kinder than the extraction, the aim at sign-off
# is +0.15 ns and the final stage agrees with sign-off within 0.02 ns, so
# their capture pins carry 0.30 ns of setup uncertainty above lnk_clk's
# 0.30 ns while the flow repairs, in func and mbist. Hold keeps lnk_clk's.
set link_setup_uncertainty 0.60
set link_hold_uncertainty  0.05
set link_uncertainty_modes {func mbist}

# The final stage read the SRAM read paths up to 0.06 ns kinder than
# sign-off, so their 640 capture registers carry that much setup
# uncertainty above clk's 0.25 ns while the flow repairs
set sram_read_registers   {u_core/u_chan*/u_*/dout* u_core/u_coinc/u_bitmap*/dout*}
set sram_read_count       640
set sram_read_uncertainty 0.31
set sram_read_hold        0.05

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# The trunk rule runs from every clock pad, through the test clock muxes,
# to the last buffer level
set trunk_clock_ports {clk lnk_clk ring_clk}
set trunk_clock_muxes {
  u_core/u_clk_rst/u_lnk_mux/u_cell
  u_core/u_clk_rst/u_ring_mux/u_cell
  u_core/u_clk_rst/u_rpt_mux/u_cell
}
