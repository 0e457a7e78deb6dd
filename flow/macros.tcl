# ============================================================================
# macros.tcl    Channel columns and bitmaps by query
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings macros

load_stage 2_pads

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros by role and index
# ----------------------------------------------------------------------------

foreach {role pattern master_name orient} $macro_roles {
  set role_master($role) $master_name
  set role_orient($role) $orient
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name  [$inst getName]
  set found 0
  foreach {role pattern master_name orient} $macro_roles {
    if {![string match $pattern $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      error "macros: $name is a [[$inst getMaster] getName], $master_name expected"
    }
    set index_pattern [expr {$role eq "bitmap" ? $bitmap_index_pattern : $channel_index_pattern}]
    if {![regexp $index_pattern $name -> index]} {
      error "macros: no index in $name"
    }
    if {[info exists macro($role,$index)]} {
      error "macros: two macros for $role $index"
    }
    set macro($role,$index) $inst
    set found 1
  }
  if {!$found} {
    error "macros: $name has no role"
  }
}

foreach role {gain stats lbuf_even lbuf_odd bitmap} {
  foreach index {0 1} {
    if {![info exists macro($role,$index)]} {
      error "macros: no $role macro $index"
    }
  }
}

# ----------------------------------------------------------------------------
# Column positions
# ----------------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($unit)}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]

proc macro_size {role} {
  set master [[ord::get_db] findMaster $::role_master($role)]
  set unit   [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Offsets from the core origin land on sites and rows
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

lassign [macro_size stats] macro_width tall_height
lassign [macro_size gain]  gain_width  gain_height

set column_x(0) 0.0
set column_x(1) [snap_up [expr {$macro_width + $clock_channel_width}] $site_width]

set core_height [expr {$core_y1 - $core_y0}]
set y(gain)      [snap_down [expr {$core_height - $gain_height}] $row_height]
set y(stats)     [snap_down [expr {$y(gain) - $correction_band - $tall_height}] $row_height]
set y(lbuf_even) [snap_down [expr {$y(stats) - $stats_channel - $tall_height}] $row_height]
set y(lbuf_odd)  [snap_down [expr {$y(lbuf_even) - $window_band - $tall_height}] $row_height]
set y(bitmap)    0.0

set detection_band [expr {$y(lbuf_odd) - $tall_height}]
if {$detection_band < 100.0} {
  error "macros: detection band of $detection_band um"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach role {gain stats lbuf_even lbuf_odd bitmap} {
  foreach index {0 1} {
    set inst $macro($role,$index)
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$core_x0 + $column_x($index)}] [expr {$core_y0 + $y($role)}]] \
      -orientation $role_orient($role) -exact
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Legality: grid, orientation, keep-out
# ----------------------------------------------------------------------------

set grid [[$db getTech] getManufacturingGrid]
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach key [lsort [array names macro]] {
  set inst $macro($key)
  set box  [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macros: [$inst getName] is placed [$inst getOrient]"
  }
  if {[$box xMax] + [microns_to_dbu $macro_halo_x] > [microns_to_dbu $keepout_x0] &&
      [$box yMax] + [microns_to_dbu $macro_halo_y] > [microns_to_dbu $keepout_y0]} {
    error "macros: [$inst getName] reaches the keep-out"
  }
  if {[$box xMin] < [microns_to_dbu $core_x0] || [$box xMax] > [microns_to_dbu $core_x1] ||
      [$box yMin] < [microns_to_dbu $core_y0] || [$box yMax] > [microns_to_dbu $core_y1]} {
    error "macros: [$inst getName] leaves the core"
  }
  puts [format "macros: %-12s %-48s %-3s at (%8.2f, %8.2f)" $key [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($unit) - $core_x0}] [expr {[$box yMin] / double($unit) - $core_y0}]]
}

# ----------------------------------------------------------------------------
# Rows and channels
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The clock channel stays free of logic in global placement where macros
# line it, so that the trunk buffers and the routes between the columns
# find room there. The detection band runs across it.
set clock_x0 [expr {$core_x0 + $macro_width + $macro_halo_x}]
set clock_x1 [expr {$core_x0 + $column_x(1) - $macro_halo_x}]
create_blockage -soft -region [list $clock_x0 [expr {$core_y0 + $y(lbuf_odd)}] $clock_x1 $core_y1]
create_blockage -soft -region [list $clock_x0 $core_y0 $clock_x1 [expr {$core_y0 + $tall_height}]]

# ----------------------------------------------------------------------------
# Band report
# ----------------------------------------------------------------------------

set band_box(correction) [list [expr {$y(stats) + $tall_height + $macro_halo_y}] [expr {$y(gain) - $macro_halo_y}]]
set band_box(window)     [list [expr {$y(lbuf_odd) + $tall_height + $macro_halo_y}] [expr {$y(lbuf_even) - $macro_halo_y}]]
set band_box(detection)  [list [expr {$tall_height + $macro_halo_y}] [expr {$y(lbuf_odd) - $macro_halo_y}]]

foreach {band patterns} $band_logic {
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
        break
      }
    }
  }
  lassign $band_box($band) low high
  set band_area [expr {2.0 * ($macro_width) * ($high - $low)}]
  puts [format "macros: %-10s band %7.2f um high, %9.0f um2 in both columns, named cells %9.0f um2 (%4.1f%%)" \
          $band [expr {$high - $low}] $band_area $logic_area [expr {100.0 * $logic_area / $band_area}]]
}

save_stage 3_macros
