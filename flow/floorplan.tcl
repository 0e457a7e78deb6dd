# ============================================================================
# floorplan.tcl    Outline, rows, tracks and keep-out
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings scan

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_slow_libraries
read_verilog $::env(NETLIST)
link_design gmel_chip

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core side from the netlist
# ----------------------------------------------------------------------------

proc master_area {master} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
}

set netlist_area 0.0
set macro_area   0.0
set macro_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
  } elseif {[$master isCore]} {
    set netlist_area [expr {$netlist_area + [master_area $master]}]
  }
}

set scan_area   [master_area [$db findMaster $scan_master]]
set scan_growth 0.0
set flop_count  0
foreach cell [all_registers -edge_triggered -cells] {
  set master [$db findMaster [get_property $cell ref_name]]
  if {[$master isCore] && ![string match $scan_cell_pattern [$master getName]]} {
    set scan_growth [expr {$scan_growth + $scan_area - [master_area $master]}]
    incr flop_count
  }
}

set cell_area    [expr {($netlist_area + $scan_growth) * (1.0 + $tree_repair_growth)}]
set derived_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set grid_side    [expr {round($derived_side / $core_grid) * $core_grid}]

puts [format "floorplan: netlist cells    %12.0f um2" $netlist_area]
puts [format "floorplan: scan growth      %12.0f um2 (%d flops)" $scan_growth $flop_count]
puts [format "floorplan: cells after tree %12.0f um2 (x %.2f)" $cell_area [expr {1.0 + $tree_repair_growth}]]
puts [format "floorplan: macros           %12.0f um2 (%d)" $macro_area $macro_count]
puts [format "floorplan: derived side     %12.2f um, on the grid %.2f um" $derived_side $grid_side]
puts [format "floorplan: side in use      %12.2f um, utilization %.1f%%" $core_side \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

# ----------------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------------

set margin [expr {$ring_band + $pad_height + $bond_pad_size + $seal_ring_band}]
set margin [expr {ceil($margin / $core_grid - 1e-6) * $core_grid}]
set die    [expr {$core_side + 2.0 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
  -site      $core_site

puts [format "floorplan: die %.2f um, core %.2f um at %.2f um" $die $core_side $margin]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
    [microns_to_dbu $keepout_x0] [microns_to_dbu $keepout_y0] \
    [microns_to_dbu $keepout_x1] [microns_to_dbu $keepout_y1]
}

# Rows end at the keep-out, so that no rail or filler lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [microns_to_dbu $keepout_y0]} {
    continue
  }
  set site      [$row getSite]
  set name      [$row getName]
  set orient    [$row getOrient]
  set x0        [$box xMin]
  set y0        [$box yMin]
  set spacing   [$row getSpacing]
  set num_sites [expr {([microns_to_dbu $keepout_x0] - $x0) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $num_sites $spacing
}

save_stage 1_floorplan
