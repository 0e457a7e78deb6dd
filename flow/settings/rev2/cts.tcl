# ============================================================================
# cts.tcl    Revision 2 clock trunk settings
# ============================================================================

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
