# ============================================================================
# timer.tcl    Timer settings of sessions compared with sign-off
# ============================================================================

# laypnr 0.25.0 times the inputs of a gate that carry one signal as
# switching together, and adds their delay, which sign-off's timer does not.
# Off, so that the views read the chip reset's gates in shift mode as
# sign-off does (logs/views_joint_inputs.txt).
set_joint_inputs 0
