# ============================================================================
# eco.tcl    Functional ECO settings of revision 1
# ============================================================================

# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

# Registers whose next state revision 1 changes, besides the new ones: the
# read data of the register unit (new addresses, CTRL bit 6, the revision
# in ID) and the registers of channel 1's CFAR that take its settings at a
# line start
set eco_changed_registers {
  u_core/u_regs/ack_rdata*
  u_core/u_chan?1?/u_cfar/factor_line*
  u_core/u_chan?1?/u_cfar/min_line*
  u_core/u_chan?1?/u_cfar/factor_1*
  u_core/u_chan?1?/u_cfar/min_resp_1*
}

# Fanout limit of the kit's Liberty, which binds clocks too
set eco_max_fanout 8

# Name prefix of every cell and net that the ECO adds
set eco_prefix eco1_

# A net of the base that would pass the fanout limit with the new loads
# feeds them through one buffer of this master
set eco_tap_buffer sg13g2_buf_2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the centre of the cells that it connects to, and the
# fill cells within this distance of that spot (um) give way to it. The
# detailed placer then moves it at most this far (um, x and y).
set eco_fill_margin       50.0
set eco_max_displacement  {120 40}

# Passes of the centre search, so that gates between new cells settle too
set eco_place_passes      4

# Nets of more pins pull a new cell no closer to their cells
set eco_place_net_limit   24

# ----------------------------------------------------------------------------
# Clock, reset and scan enable of the new flops
# ----------------------------------------------------------------------------

# Leaf buffers of their own, at most this many sinks each, as the tree
# builder's leaves have, and of the master of most of its leaf buffers. They
# hang on a net of the register branch that already drives leaf buffers and
# has a free fanout slot. Nets of the SRAM branch are never used.
set eco_leaf_buffer       sg13g2_buf_4
set eco_group_size        8
set eco_sram_branch       {sram_clk* sram_clkroot*}

# Reset and scan enable reach the new flops through buffers of their own,
# hung on a net of the buffer tree that already feeds the register unit.
# That net is driven by one of these buffers, keeps its load under this
# many sinks with the new one, and takes one new buffer at most, so that
# no driver of the base takes on much more load.
set eco_tree_buffer       sg13g2_buf_2
set eco_tree_pins         {RESET_B SCE}
set eco_tree_drivers      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_tree_max_sinks    6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set eco_scan_master       sg13g2_sdfrbpq_1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Rounds of antenna repair after the detailed route
set eco_antenna_rounds    3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets of the base that the ECO touched stay out of the repair, so that no
# pin of the base moves to another net. Set to 1, the repair may buffer
# them too, and the stage must then stop on the moved pins (a bad case).
set eco_repair_touched    0
