# ============================================================================
# pdn.tcl    Power grid, core ring and keep-out ring
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings pdn

load_stage 4_scan_swap

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

# ----------------------------------------------------------------------------
# Keep-out ring geometry
# ----------------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1

set ring_reach [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]

# Segments of each supply, inner (VSS) first: west side on TopMetal1 and
# south side on TopMetal2, each run out to the core ring's outer edge
set keepout_segments {}
foreach net_name $ring_order offset [list $ring_core_offset [expr {$ring_core_offset + $ring_width + $ring_spacing}]] {
  set near $offset
  set far  [expr {$offset + $ring_width}]
  lappend keepout_segments $net_name TopMetal1 \
    [list [expr {$keepout_x0 - $far}] [expr {$keepout_y0 - $far}] [expr {$keepout_x0 - $near}] [expr {$core_y1 + $ring_reach}]]
  lappend keepout_segments $net_name TopMetal2 \
    [list [expr {$keepout_x0 - $far}] [expr {$keepout_y0 - $far}] [expr {$core_x1 + $ring_reach}] [expr {$keepout_y0 - $near}]]
}

# Core grid wires keep clear of the segments while the grid is built
proc obstruct {layer_name box} {
  lassign $box x0 y0 x1 y1
  return [odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer_name] \
            [microns_to_dbu $x0] [microns_to_dbu $y0] [microns_to_dbu $x1] [microns_to_dbu $y1]]
}

# Straps that meet the keep-out also stop short of the ring band beyond it,
# where they would only be stubs on the ring. The segments' own lanes stay
# blocked through the core ring's band as well: a strap that ran in a lane
# ends in the core, but pdngen still drew its stub from the core edge to
# the core ring there, across the other supply's segment (a VDD to VSS
# short and TopMetal spacing errors at both joints of the first layouts).
set margin_tm1 [dict get $keepout_ring_margin TopMetal1]
set margin_tm2 [dict get $keepout_ring_margin TopMetal2]
set band_obstructions [list \
  [obstruct TopMetal1 [list [expr {$keepout_x0 - $ring_reach - $margin_tm1}] [expr {$keepout_y0 - $ring_reach - $margin_tm1}] \
                            $keepout_x0 [expr {$core_y1 + $ring_reach}]]] \
  [obstruct TopMetal2 [list [expr {$keepout_x0 - $ring_reach - $margin_tm2}] [expr {$keepout_y0 - $ring_reach - $margin_tm2}] \
                            [expr {$core_x1 + $ring_reach}] $keepout_y0]] \
  [obstruct TopMetal1 [list $keepout_x0 $core_y1 $core_x1 [expr {$core_y1 + $ring_reach}]]] \
  [obstruct TopMetal2 [list $core_x1 $keepout_y0 [expr {$core_x1 + $ring_reach}] $core_y1]]]

# ----------------------------------------------------------------------------
# Supply wires by query
# ----------------------------------------------------------------------------

proc supply_boxes {} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      lappend boxes {*}[$swire getWires]
    }
  }
  return $boxes
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# ----------------------------------------------------------------------------
# Core and macro grids
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_ring   -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
               -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
               -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
               -offset $strap_tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name macros -macro -cells $macro_cells -halo $macro_grid_halo -starts_with GROUND
add_pdn_stripe  -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
                -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# Straps are not trimmed back to their last via, so that those that meet
# the keep-out reach its ring segments, which are added afterwards
pdngen -skip_trim

# ----------------------------------------------------------------------------
# Metal5 straps through the logic bands
# ----------------------------------------------------------------------------

# A grid of its own: in the core grid pdngen would count every rail that
# runs under no Metal5 strap as unconnected, since Metal5 runs parallel to
# the rails and would be the first layer above them. The pass draws its own
# copy of the TopMetal1 straps to make the vias and then drops the copy.
# Macros are blocked on Metal5 meanwhile, since their own grid covers them.
set macro_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [microns_to_dbu $macro_grid_halo]
    lappend macro_obstructions [odb::dbObstruction_create $block [$tech findLayer Metal5] \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set before_bands [dict create]
foreach box [supply_boxes] {
  dict set before_bands $box 1
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name bands -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid bands -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
                -offset $strap_m5_offset
add_pdn_stripe  -grid bands -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
                -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_connect -grid bands -layers {Metal5 TopMetal1}
pdngen -skip_trim

foreach box [supply_boxes] {
  if {![dict exists $before_bands $box] && ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
    odb::dbSBox_destroy $box
  }
}
foreach obstruction [concat $macro_obstructions $band_obstructions] {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Keep-out ring segments
# ----------------------------------------------------------------------------

proc add_shape {net_name layer_name box shape_type} {
  lassign $box x0 y0 x1 y1
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer_name] \
    [microns_to_dbu $x0] [microns_to_dbu $y0] [microns_to_dbu $x1] [microns_to_dbu $y1] $shape_type
}

foreach {net_name layer_name box} $keepout_segments {
  add_shape $net_name $layer_name $box RING
}

# ----------------------------------------------------------------------------
# Joints from the ring to the core supply pads
# ----------------------------------------------------------------------------

# A pad cell's supply bands run along the pad ring on its core side: VSS 2
# to 20 um deep (TopMetal1), VDD 22 to 40 um deep (TopMetal1, and TopMetal2
# from 23.5 to 38.5 um in the VDD pad). VSS is the inner ring, so its
# joint crosses the outer ring on the other layer: TopMetal1 on the north
# and south, where the ring is TopMetal2, and TopMetal2 on the east and
# west. A VDD joint is TopMetal2 everywhere and ends in the pad's TopMetal2
# pin. Each joint keeps clear of the other supply's strap ends in the ring
# band, by 5 um on TopMetal2 for TM2.bR. It either overlaps a strap of its
# own supply or keeps the same gap from it, since a slot narrower than the
# spacing rule between two shapes of one net is a spacing error too.
proc clear_of {net_name layer_name gap x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set gap   [microns_to_dbu $gap]
  set x0    [microns_to_dbu $x0]
  set y0    [microns_to_dbu $y0]
  set x1    [microns_to_dbu $x1]
  set y1    [microns_to_dbu $y1]
  foreach net [list $other $net_name] {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set apart [expr {max([$box xMin] - $x1, $x0 - [$box xMax], [$box yMin] - $y1, $y0 - [$box yMax])}]
        if {$apart < $gap && ($net eq $other || $apart > 0)} {
          return 0
        }
      }
    }
  }
  return 1
}

set supply_of_pad {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set unit   [$block getDbUnitsPerMicron]
set joints {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $supply_of_pad $master_name]} {
    continue
  }
  set net_name [dict get $supply_of_pad $master_name]
  set inner    [expr {$net_name eq [lindex $ring_order 0]}]
  set ring     [expr {$inner ? $ring_core_offset : $ring_core_offset + $ring_width + $ring_spacing}]
  set depth    [dict get $pad_joint_depth $net_name]
  set half     [expr {$pad_joint_width / 2.0}]
  set box      [$inst getBBox]
  set x0 [expr {[$box xMin] / double($unit)}]
  set y0 [expr {[$box yMin] / double($unit)}]
  set x1 [expr {[$box xMax] / double($unit)}]
  set y1 [expr {[$box yMax] / double($unit)}]
  if {$y0 >= $core_y1 || $y1 <= $core_y0} {
    set layer_name [expr {$inner ? "TopMetal1" : "TopMetal2"}]
    set low  [expr {$x0 + $pad_joint_inset + $half}]
    set high [expr {$x1 - $pad_joint_inset - $half}]
  } else {
    set layer_name TopMetal2
    set low  [expr {$y0 + $pad_joint_inset + $half}]
    set high [expr {$y1 - $pad_joint_inset - $half}]
  }
  set gap [dict get $pad_joint_gap $layer_name]

  # Joint positions from the pad's middle outwards, first clear one taken
  set joint {}
  for {set step 0.0} {$step <= ($high - $low) / 2.0 && $joint eq ""} {set step [expr {$step + 0.5}]} {
    foreach centre [list [expr {($low + $high) / 2.0 - $step}] [expr {($low + $high) / 2.0 + $step}]] {
      if {$y0 >= $core_y1} {
        set area [list [expr {$centre - $half}] [expr {$core_y1 + $ring}] [expr {$centre + $half}] [expr {$y0 + $depth}]]
      } elseif {$y1 <= $core_y0} {
        set area [list [expr {$centre - $half}] [expr {$y1 - $depth}] [expr {$centre + $half}] [expr {$core_y0 - $ring}]]
      } elseif {$x0 >= $core_x1} {
        set area [list [expr {$core_x1 + $ring}] [expr {$centre - $half}] [expr {$x0 + $depth}] [expr {$centre + $half}]]
      } else {
        set area [list [expr {$x1 - $depth}] [expr {$centre - $half}] [expr {$core_x0 - $ring}] [expr {$centre + $half}]]
      }
      if {[clear_of $net_name $layer_name $gap {*}$area]} {
        set joint $area
        break
      }
    }
  }
  if {$joint eq ""} {
    error "pdn: no clear joint from the ring to [$inst getName]"
  }
  add_shape $net_name $layer_name $joint STRIPE
  lappend joints $joint
}
if {[llength $joints] != 12} {
  error "pdn: [llength $joints] core supply pads joined, 12 expected"
}

# Vias where the segments and joints cross the ring, the straps and the
# pads' supply bands. A grid of the existing wires also puts vias into
# every pad and bond pad and doubles the vias already there, so only new
# ones on the segments and joints are kept.
proc via_key {box} {
  return [list [[$box getBlockVia] getName] [$box xMin] [$box yMin]]
}

# Pin shapes of the pad cells: for each pad, its outline and its pin
# shapes as {layer x0 y0 x1 y1}, in the block's units. Where a joint lies
# on a pad's supply band, the grid also draws a via between two of the
# pad's own pin layers (Metal5 and TopMetal1 under each band, TopMetal1 and
# TopMetal2 under the VDD pad's TopMetal2 pin), across the pad's whole
# band. The kit's pad layouts already join those layers with cut arrays of
# their own, which such a via would overlap off their pitch: the merged
# cuts break the TopVia1 and TopVia2 width and spacing rules (TV1.a, TV1.b,
# TV2.a, TV2.b). The pads' views in the layout platform show no TopVia1 or
# TopVia2, so neither pdngen nor the router sees those cuts.
proc pad_pin_shapes {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]]} {
      continue
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL"} {
            continue
          }
          lappend shapes [list [[$geometry getTechLayer] getName] \
            {*}[placed_box [$inst getOrient] [$inst getOrigin] [$geometry xMin] [$geometry yMin] \
                           [$geometry xMax] [$geometry yMax]]]
        }
      }
    }
    set outline [$inst getBBox]
    lappend pads [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $shapes]
  }
  return $pads
}

# True where one pin shape on the layer covers the via's whole box
proc pin_covers {shapes layer_name box} {
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer eq $layer_name && $x0 <= [$box xMin] && $y0 <= [$box yMin] &&
        $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# True for a via inside a pad between two layers that the pad's pins cover
# at its place, which the pad joins with its own cuts
proc inside_pad_pins {pads box} {
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1 shapes
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return [expr {[pin_covers $shapes [[$via getBottomLayer] getName] $box] &&
                  [pin_covers $shapes [[$via getTopLayer] getName] $box]}]
  }
  return 0
}
set pad_views [pad_pin_shapes]

set before_vias [dict create]
foreach box [supply_boxes] {
  dict set before_vias $box 1
  if {[$box isVia]} {
    dict set before_vias [via_key $box] 1
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name keepout_ring -existing
add_pdn_connect -grid keepout_ring -layers {TopMetal1 TopMetal2}
add_pdn_connect -grid keepout_ring -layers {Metal5 TopMetal1}
pdngen

set reach_x0 [microns_to_dbu [expr {$keepout_x0 - $ring_reach}]]
set reach_y0 [microns_to_dbu [expr {$keepout_y0 - $ring_reach}]]
set reach_x1 [microns_to_dbu [expr {$core_x1 + $ring_reach}]]
set reach_y1 [microns_to_dbu [expr {$core_y1 + $ring_reach}]]
set ring_vias 0
set pad_vias  0
foreach box [supply_boxes] {
  if {[dict exists $before_vias $box] || ![$box isVia]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_west  [expr {$x >= $reach_x0 && $x <= [microns_to_dbu $keepout_x0] && $y >= $reach_y0 && $y <= $reach_y1}]
  set in_south [expr {$x >= $reach_x0 && $x <= $reach_x1 && $y >= $reach_y0 && $y <= [microns_to_dbu $keepout_y0]}]
  set in_joint 0
  foreach joint $joints {
    lassign $joint joint_x0 joint_y0 joint_x1 joint_y1
    if {$x >= [microns_to_dbu $joint_x0] && $x <= [microns_to_dbu $joint_x1] &&
        $y >= [microns_to_dbu $joint_y0] && $y <= [microns_to_dbu $joint_y1]} {
      set in_joint 1
    }
  }
  if {$in_joint && [inside_pad_pins $pad_views $box]} {
    incr pad_vias
    odb::dbSBox_destroy $box
  } elseif {($in_west || $in_south || $in_joint) && ![dict exists $before_vias [via_key $box]]} {
    incr ring_vias
  } else {
    odb::dbSBox_destroy $box
  }
}
puts "pdn: $ring_vias vias join the keep-out ring segments and the pad joints"
puts "pdn: $pad_vias vias between a pad's own pin layers left out"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A grid that fails is kept as a DEF for a look at the faults
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $build_dir/5_pdn_$net_name.rpt} message]} {
    write_def $build_dir/5_pdn_failed.def
    error "pdn: $net_name grid fails its check: $message"
  }
}

save_stage 5_pdn
