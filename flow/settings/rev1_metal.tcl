# ============================================================================
# rev1_metal.tcl    Settings of the metal revision of revision 1
# ============================================================================

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# Clock pads whose trunks the walk of the clock check starts from
set metal_trunk_ports {clk lnk_clk ring_clk}

# Trunk nets without the rule that the walk must find on revision 1's
# routed database, by the port that names each. These are the 48 nets of
# the clock trunk record (2 of clk, 33 of lnk_clk, 13 of ring_clk) and
# the 4 nets of the report clock's branch (the feed of the report clock
# multiplexer's A1 input and the three trunk nets behind the multiplexer),
# which the walk has reached since the report clock's multiplexer joined it.
set metal_trunk_expected {clk 6 lnk_clk 33 ring_clk 13}

# ----------------------------------------------------------------------------
# Routing report
# ----------------------------------------------------------------------------

# The clock channel is the gap between the two macro columns, found from
# the macros' places; a rerouted net is beside the macros where a changed
# wire comes within this distance (um) of a macro outside the channel
set metal_macro_reach 20.0
