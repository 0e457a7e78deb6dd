# ============================================================================
# pdn.tcl    Power grid, core ring and keep-out ring settings
# ============================================================================

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# The grid carries 1.25 x 120.41 mW = 150.5 mW at 1.2 V (the peak power of
# the release run), 125 mA on each of VDD and VSS, fed by six pads each.
# Electromigration allows half the technology LEF's DC limit:
#
#   layer      LEF limit     allowed      use                     worst load
#   Metal1     1 mA/um       0.5 mA/um    rails, 0.44 um          < 0.01 mA
#   Metal5     2 mA/um       1 mA/um      straps, 3 um (macros)   2.0 of 3 mA
#   TopMetal1  15 mA/um      7.5 mA/um    straps 5 um, ring 12    13 of 37 mA
#   TopMetal2  16 mA/um      8 mA/um      straps 4.8 um, ring 12  13 of 38 mA
#   Via1-4     0.4 mA/cut    0.2 mA/cut   stacks, macro pins      < 0.07 mA/cut
#   TopVia1    1.4 mA/cut    0.7 mA/cut   Metal5 to TopMetal1     < 0.3 mA/cut
#   TopVia2    10 mA/cut     5 mA/cut     TopMetal1 to TopMetal2  < 1.4 mA/cut
#
# The worst pad takes up to twice its share, 42 mA, and needs 5.6 um of
# TopMetal1: its joint to the ring is 16 um wide and the ring 12 um. A 512 x 64
# macro draws up to 9 mA (one read and one write each pair slot, 69 and
# 80 pJ, at 58.75 MHz, times 1.25), over six Metal5 straps of each supply
# and some 400 Via4 arrays on its Metal4 pins. Logic draws about 76 mA/mm2
# at peak, so a rail between two TopMetal1 straps takes microamperes.
#
# For the static drop (1.6% or 19 mV at peak power), the TopMetal straps act
# as sheets of 0.021 x 100 / 5 = 0.42 and 0.0145 x 100 / 4.8 = 0.30 ohm per
# square. A square sheet fed on its edge drops 0.074 x I x R at its centre,
# about 3.3 mV at 100 mA. The ring between two pads of one supply (500 um of
# 12 um TopMetal1, 0.9 ohm) adds up to 5.4 mV, stacks and rails about 1 mV.

# ----------------------------------------------------------------------------
# Core ring
# ----------------------------------------------------------------------------

# TopMetal2 takes the north and south sides, TopMetal1 the east and west.
# VSS is the inner ring. A TopMetal2 wire wider than 5 um keeps 5 um from
# any parallel TopMetal2 wire over a run of 50 um (TM2.bR), the ring pair
# included, so the rings are 5 um apart and 6 um off the core.
set ring_layers         {TopMetal1 TopMetal2}
set ring_width          12.0
set ring_spacing        5.0
set ring_core_offset    6.0
set ring_order          {VSS VDD}

# The ring is joined to the supply bands of the twelve core supply pads
# only, each to its own supply, by a joint reaching this deep into the pad
# (VSS band 2 to 20 um, VDD TopMetal2 pin 23.5 to 38.5 um from the pad's
# core side), within the pad's TopMetal2 pin (7.5 um in from each side)
set pad_joint_width     16.0
set pad_joint_depth     {VSS 19.0 VDD 38.0}
set pad_joint_inset     7.5
set pad_joint_gap       {TopMetal1 2.0 TopMetal2 5.0}
# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set rail_width          0.44

# Straps of one supply are 100 um apart, interleaved with the other's.
# TopMetal2 straps stay at 4.8 um, under the 5 um of TM2.bR.
set strap_tm1_width     5.0
set strap_tm1_pitch     100.0
set strap_tm1_offset    25.0
set strap_tm2_width     4.8
set strap_tm2_pitch     100.0
set strap_tm2_offset    25.0

# Metal5 straps through the logic bands tie the TopMetal1 straps together
# below TopMetal2. Their centres lie at the middle of a row (the offset is
# to the centre), because a strap over a rail would cut the rail's stacks
# to TopMetal1. One pair in 16 rows takes 6.6% of the Metal5 tracks.
set strap_m5_width      2.0
set strap_m5_pitch      60.48
set strap_m5_offset     1.89

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the
# whole macro. Metal5 straps cross them and carry the current up to the
# TopMetal1 straps. The halo stays inside the rows' cut, so that the rails
# next to a macro still reach TopMetal1.
set macro_cells         {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_strap_width   3.0
set macro_strap_pitch   30.0
set macro_strap_offset  10.0
set macro_grid_halo     5.0

# ----------------------------------------------------------------------------
# Keep-out ring
# ----------------------------------------------------------------------------

# A ring segment on the keep-out's west side (TopMetal1) and south side
# (TopMetal2), like the core ring, joined to the core ring at both ends.
# The straps that meet the keep-out end on it. Wires of the core grid keep
# this margin from the segments, 5 um for TM2.bR on TopMetal2.
set keepout_ring_margin {TopMetal1 2.0 TopMetal2 5.0}
