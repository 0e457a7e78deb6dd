# ============================================================================
# floorplan.tcl    Outline, margins, keep-out and layer settings
# ============================================================================

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# The core is square at 53% utilization, counting standard cells and macros
# over the whole core, keep-out included:
#
#   side = sqrt((A_cells + A_macros) / 0.53)
#   A_cells  = (A_netlist + N_flops x (A_scan_flop - A_flop)) x 1.18
#   A_macros = 8 x 784.48 x 191.34 + 2 x 784.48 x 118.78 = 1,387,180 um2
#
# A_netlist counts the synthesized standard cells with pads and macros
# aside. The scan term is exact per flop. The factor 1.18 allows for the
# clock tree, timing repair and hold repair, which add 15 to 20% on this kit.
# The floorplan stage prints this side for the netlist it reads.
#
# The side in use is the frozen outline, the multiple of 30.24 um (the
# least common multiple of the site, 0.48 um, and the row, 3.78 um) nearest
# the derived side. The netlist of two orientations has 36,645 standard
# cells of 718,412 um2 and 9,615 flops, whose swap adds 139,558 um2:
#
#   A_cells = (718,412 + 139,558) x 1.18  = 1,012,404 um2
#   side    = sqrt(2,399,584 / 0.53)      = 2,127.8 um
#   in use  = 70 x 30.24                  = 2,116.80 um (53.6%)
set core_utilization    0.53
set tree_repair_growth  0.18
set core_grid           30.24
set core_side           2116.80

# ----------------------------------------------------------------------------
# Margins from the core edge to the die edge
# ----------------------------------------------------------------------------

# Core ring band of at least 40 um (the ring takes 35 um, see the grid
# settings, and 5 um to the pads). The whole margin is then rounded up to
# 30.24 um, so that the core origin lies on the site, row and track grids:
# 362.88 um, and the die is 2,842.56 um on a side.
set ring_band           40.0
set pad_height          180.0
set bond_pad_size       70.0
set seal_ring_band      70.0

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# Northeast corner of the core, for the process monitor of a later mask set.
# It blocks placement, every routing layer and the power grid.
set keepout_size        300.0
set keepout_layers      {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

set core_site           CoreSite

# Tracks on the cells' own grid for the lower five layers
set track_pitch_x       0.48
set track_pitch_y       0.42

# ----------------------------------------------------------------------------
# Signal routing layers
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. Metal1 carries the rails and the cell
# pins, which the router reaches by vias, so routing starts on Metal2.
# TopMetal1 and TopMetal2 carry only the grid and the ring.
set signal_layer_bottom Metal2
set signal_layer_top    Metal5
