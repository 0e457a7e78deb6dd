# ============================================================================
# gmel_link_ring.sdc    Link-ring crossing bound
# ============================================================================

# Read after the func and mbist mode files of the metal revisions and of
# revision 2, which stay as they are; their sign-off configurations name
# it in both modes. Not read in shift: there both the link tree and the ring tree carry clk
# through the test clock multiplexers, and the pair stays timed as one
# clock.

# The lockup latch of scan chain 7 (scan_lockup_7_2, on lnk_clk) drives the
# scan input of a ring register. In func and mbist the scan enable is held
# low, so the path carries nothing. The two clocks come from separate pads
# with no phase relation, so the release's constraints time the pair as
# one clock, with a 10 ns and a 50 ns period, which says nothing of the
# real path. It is bounded like the chip's other crossings instead, from
# the launch to the capture register with clock latency left out and no
# hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks ring_clk]

# No bound from ring_clk to lnk_clk: no path runs that way (chain 7 never
# passes from the ring back to the link, and the link soft reset is
# toggled on clk), and sign-off refuses an exception that matches no path.
