# ============================================================================
# route.tcl    Revision 2 cells moved and nets routed again
# ============================================================================

# The detailed route reached the coincidence write gate's clock output
# through Metal3, 1.4 um across to its first tree buffer, and left 0.96 um
# of default-width Metal2 on the trunk net _00711_ at the via down, 1.2 um
# from the gate's pin, which the clock check's trunk width item fails.
# Routed again alone, the net takes the same path. The gate and the buffer
# beside it move three sites east, into fill, so that the gate's output
# stands under the buffer's input and the net runs straight on Metal2.
set route_move_cells {u_core/u_coinc/u_write_icg/u_cell 1.44 rebuffer3778 1.44}
set route_again_nets {_00711_}
