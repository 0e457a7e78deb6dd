# ============================================================================
# macros.tcl    Macro columns, bands and halos
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Role, instance pattern, master, orientation. Every macro has its pins on
# the bottom edge (Metal2), so R0 faces them down and MX faces them up.
set macro_roles {
  gain       *u_gain*       RM_IHPSG13_1P_256x64_c2_bm_bist R0
  stats      *u_stats*      RM_IHPSG13_1P_512x64_c2_bm_bist MX
  lbuf_even  *u_lbuf_even*  RM_IHPSG13_1P_512x64_c2_bm_bist R0
  lbuf_odd   *u_lbuf_odd*   RM_IHPSG13_1P_512x64_c2_bm_bist MX
  bitmap     *u_bitmap*     RM_IHPSG13_1P_512x64_c2_bm_bist MX
}

# Index of a macro: the channel for the four channel macros, its own for the
# two bitmaps
set channel_index_pattern {u_chan[^0-9]*([0-9]+)}
set bitmap_index_pattern  {u_bitmap[^0-9]*([0-9]+)}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Channel 0 stands on the west edge of the core and channel 1 east of it,
# with a channel between them for the clock trunk and the vertical routes.
# Each bitmap lies on the south edge under its channel's column.
set clock_channel_width 60.0

# ----------------------------------------------------------------------------
# Heights from the top of a column down
# ----------------------------------------------------------------------------

# gain (118.78, pins down)    top of the core
# correction band             u_ffc, u_noise
# stats (191.34, pins up)
# stats channel               routes only
# lbuf_even (191.34, pins down)
# window band                 u_window, u_mfilt
# lbuf_odd (191.34, pins up)
# detection band              u_cfar, u_coinc, u_record, the rest
# bitmap (191.34, pins up)    bottom of the core
#
# The bands share what the macros leave of the core height, 2,116.80 -
# 924.14 = 1,192.66 um. The correction band holds the gain product and the
# noise floor, the window band the window registers and the adder trees of
# both orientations, and the detection band (the rest, about 470 um) the
# CFAR of both channels, the coincidence, the records, the report FIFO and
# the logic that no band names. Each band is about 785 um wide in each
# column; the macro stage reports the area of the named cells of each band
# against the band's area. At two orientations the named cells of the
# three bands take 108,071, 93,474 and 127,238 um2 (macro stage of the
# netlist of two orientations), so the correction and window bands get
# about 300 um each and the detection band, which also takes the unnamed
# logic, the rest: about 23%, 18% and 17% of each band in named cells.
set correction_band     340.0
set stats_channel       40.0
set window_band         340.0

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut this far around each macro. The 20 um above and below keep
# the pin edge clear for the 340 pins of each macro and leave the stats
# channel free of cells.
set macro_halo_x        10.0
set macro_halo_y        20.0

# Band logic by instance pattern, for the band report of the macro stage
set band_logic {
  correction {*u_ffc* *u_noise*}
  window     {*u_window* *u_mfilt*}
  detection  {*u_cfar* *u_coinc* *u_record*}
}
