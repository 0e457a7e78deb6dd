# ============================================================================
# route.tcl    Revision 3 cells moved after the detailed route
# ============================================================================

# The clock gates of report FIFO entries 14 and 15 stand in adjacent rows
# with their clock pins 1.44 um apart. The detailed route ran the leaf net
# clknet_leaf_8__00656_ down Metal2 from entry 15's pin and jogged on Metal3
# to entry 14's, leaving 0.96 um of default-width Metal2 at the via, 1.2 um
# from the pin, which the clock check's trunk width item fails. Entry 15's
# gate cannot move east, where a tree buffer abuts it, so entry 14's gate
# moves three sites west into fill, over entry 15's, and the net runs
# straight on Metal2.
set route_move_cells {u_core/u_rpt_fifo/g_entry[14].u_icg/u_cell -1.44}
set route_again_nets {}
