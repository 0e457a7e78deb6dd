# ============================================================================
# ring_sout_unconstrained.sdc    Functional mode without ring_sout's budget
# ============================================================================

source constraints/gmel_func.sdc

unset_output_delay -clock [get_clocks ring_clk] [get_ports ring_sout]
