# ============================================================================
# cts.tcl    Revision 3 clock trunk settings
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The branch brings the macros 0.63 to 0.67 ns ahead of their registers on
# the release's tree, 0.56 to 0.59 ns on revision 2's and 0.68 to 0.73 ns on
# revision 3's. The lead is held to 0.65 ns within 0.12 ns: at 8.511 ns the
# read path keeps
# 8.511 + lead - 6.73 - 0.40 - 0.25 - 0.05 x 6.73 = lead + 0.79 ns, at least
# 1.32 ns, and the inputs need up to 1.12 - 0.53 = 0.59 ns of hold delay.
set sram_lead           0.65
set sram_lead_tolerance 0.12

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

# The walk also passes each clock gate's clock input and starts at the
# report divider's output, so the nets below the gates and on the report
# clock that reach a tree buffer take the rule as well
set trunk_through_gates    1
set trunk_gate_masters     {sg13g2_slgcp_1}
set trunk_gate_clock_input CLK
set trunk_dividers         {rpt_div u_core/u_clk_rst/rpt_div_q$_DFF_PN0_}

# Clock pins of the kit's flops and latches, by name, for the trunk probe
set register_clock_pins    {CLK GATE GATE_N}
