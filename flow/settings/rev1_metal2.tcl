# ============================================================================
# rev1_metal2.tcl    Settings of the second metal revision
# ============================================================================

# ----------------------------------------------------------------------------
# Walk through the clock gates
# ----------------------------------------------------------------------------

# The trunk walk passes each gate's clock input and starts at the report
# divider's output too. These names stay out of the tree stage's settings,
# which every frozen level's stages read.
set trunk_through_gates    1
set trunk_gate_masters     {sg13g2_slgcp_1}
set trunk_gate_clock_input CLK
set trunk_dividers         {rpt_div u_core/u_clk_rst/rpt_div_q$_DFF_PN0_}

# Clock pins of the kit's flops and latches, by name, since a database
# written by the sign-off stage keeps no pin use
set register_clock_pins    {CLK GATE GATE_N}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

set metal_trunk_ports {clk lnk_clk ring_clk}

# Trunk nets without the rule that the walk must find on release 1.4's
# routed database, by the port or divider that names each
set metal_trunk_expected {clk 91 lnk_clk 0 ring_clk 0 rpt_div 2}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Nets routed again alone after the detailed route. The first route of
# clknet_leaf_8__00653_ left a 0.84 um default-width jog on Metal2 1.2 um
# from the gate clock pin that it served, which the clock check's trunk
# width item fails; routed alone, it tapers at the pin.
set metal_reroute_nets {clknet_leaf_8__00653_}

# ----------------------------------------------------------------------------
# Routing report
# ----------------------------------------------------------------------------

set metal_macro_reach 20.0
