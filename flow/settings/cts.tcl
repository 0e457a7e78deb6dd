# ============================================================================
# cts.tcl    Clock tree, SRAM lead, trunk rule and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The kit has no clock buffers, so the tree is built of plain buffers. The
# Liberty fanout limit of 8 binds the tree too, so no cluster is larger.
set clock_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16
set clock_cluster_size  8

# Skew bound of each tree, the tree's own and a reserve for routing. Left
# open, the tree builder spends skew on data paths.
set clock_max_skew      0.15

# Core clock insertion delay from the clk pad at the slow corner
set clock_insertion_max 3.5

# Spread of clock latency over the registers that the ports of one side
# reach, by mode: at speed a little under the setup uncertainty of 0.25 ns
# that the constraints allow for it. In scan shift every register is on a
# port path, and its 50 ns period leaves 30 ns beyond the port budgets.
set port_skew_max       {func 0.20 shift 1.00 mbist 0.20}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Every SRAM is clocked this far ahead of the registers around it at the
# slow corner. The read path (6.4 to 6.7 ns of 8.511 ns) gains the lead, and
# it covers most of the 0.9 to 1.06 ns of hold that the inputs need. The
# registered inputs have setup to spare, since the macro's setup time is
# negative. The SRAMs get a branch of the core tree of their own, and each
# is then delayed to its lead, within the tolerance, by buffers at its
# clock pins.
set sram_cells          {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_clock_pins     {A_CLK A_BIST_CLK}
# The branch's ten macros stand in two columns of five: one cluster a
# column of the strongest buffer keeps the branch two levels shorter than
# the register tree's mix, which the 2,116.80 um core needs for the lead.
set sram_branch_buffer    sg13g2_buf_16
set sram_cluster_size     5
set sram_cluster_diameter 2200
set sram_lead           0.70
set sram_lead_tolerance 0.12
set sram_delay_buffer   sg13g2_buf_4
set sram_delay_buffers  12

# ----------------------------------------------------------------------------
# Report clock
# ----------------------------------------------------------------------------

# rpt_clk leaves through its pad from the root of the rpt_div tree, so the
# forwarded clock trails none of its data registers at any corner, and the
# data leaves after it by the tree, the registers' clock-to-output and the
# wire to the pads
set report_clock_port   rpt_clk
set report_clock_root   u_core/u_clk_rst/u_rpt_mux/u_cell

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Every net of the core clock tree from the pad to the inputs of the last
# buffer level is routed at twice the width and twice the spacing. The
# nets into registers, gates and macros keep the default rule.
set trunk_rule          clock_trunk
set trunk_layers        Metal1:Metal5
set trunk_factor        2

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold margin on every path. The SRAM inputs get 0.1 ns more, as a hold
# uncertainty on the macro clock pins of 0.15 ns in place of the
# constraints' 0.05 ns, in this flow only.
set hold_margin           0.05
set sram_hold_uncertainty 0.15
set setup_margin          0.05
