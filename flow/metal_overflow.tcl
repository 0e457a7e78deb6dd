# ============================================================================
# metal_overflow.tcl    Global-route overflow of a whole routed database
# ============================================================================

# A report session, which saves nothing. It removes the wires of every
# signal net of the database and routes them all globally again, with the
# flow's layers and adjustments and each net's own rule, and counts the
# congestion markers of that route, in the clock channel between the
# macro columns and elsewhere. On revision 1's database and on the trunk
# stage's, it shows what the rule on the trunk nets costs the global
# route of the whole design. The ECO's own incremental route counts only
# its nets against the grid, so its overflow says little.

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(OVERFLOW_DB)
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $::env(OVERFLOW_REPORT)
file delete -force $report
# Every signal wire goes, so that each net counts against the grid
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "metal_overflow: wires of $cleared signal nets removed"

# Markers of an earlier route in the database go first, so that the
# report holds this route's alone
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations -congestion_report_file $report

# Clock channel: the gap between the two macro columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $columns] != 2} {
  error "metal_overflow: the macros stand in [dict size $columns] columns, not 2"
}
lassign [lsort -integer [dict keys $columns]] west east
set channel_x0 [tcl::mathfunc::max {*}[lmap box [dict get $columns $west] {lindex $box 2}]]
set channel_x1 $east
set channel_y0 [tcl::mathfunc::min {*}[lmap box [concat {*}[dict values $columns]] {lindex $box 1}]]
set channel_y1 [tcl::mathfunc::max {*}[lmap box [concat {*}[dict values $columns]] {lindex $box 3}]]

# Blocks given apart, each the outline of the cells whose names begin
# with its prefix, and the macro edges, within a reach of a macro outside
# the channel; both only where the environment names them
set blocks {}
if {[info exists ::env(OVERFLOW_BLOCKS)]} {
  foreach item $::env(OVERFLOW_BLOCKS) {
    lassign [split $item :] name prefix
    set box {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        set cell [$inst getBBox]
        if {$box eq {}} {
          set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, [$cell xMin])}] [expr {min($by0, [$cell yMin])}] \
                        [expr {max($bx1, [$cell xMax])}] [expr {max($by1, [$cell yMax])}]]
        }
      }
    }
    if {$box eq {}} {
      error "metal_overflow: no cell begins with $prefix"
    }
    dict set blocks $name [list $box 0]
  }
}
set reach [expr {[info exists ::env(OVERFLOW_MACRO_REACH)] ? $::env(OVERFLOW_MACRO_REACH) * $unit : -1}]
set macro_boxes [concat {*}[dict values $columns]]

proc inside {x y box {margin 0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

set markers 0
set in_channel 0
set at_macros 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      incr markers
      set x [expr {($x0 + $x1) / 2 * $unit}]
      set y [expr {($y0 + $y1) / 2 * $unit}]
      set channel [expr {$x >= $channel_x0 && $x <= $channel_x1 && $y >= $channel_y0 && $y <= $channel_y1}]
      if {$channel} {
        incr in_channel
      }
      if {!$channel && $reach >= 0} {
        foreach box $macro_boxes {
          if {[inside $x $y $box $reach]} {
            incr at_macros
            break
          }
        }
      }
      dict for {name item} $blocks {
        if {[inside $x $y [lindex $item 0]]} {
          dict set blocks $name [list [lindex $item 0] [expr {[lindex $item 1] + 1}]]
        }
      }
    }
  }
  close $file
}
puts [format "metal_overflow: %d congestion markers, %d in the clock channel (x %.2f to %.2f um)" \
        $markers $in_channel [expr {$channel_x0 / $unit}] [expr {$channel_x1 / $unit}]]
if {$reach >= 0} {
  puts [format "metal_overflow: %d at the macro edges (within %.1f um of a macro, outside the channel)" \
          $at_macros [expr {$reach / $unit}]]
}
dict for {name item} $blocks {
  lassign [lindex $item 0] x0 y0 x1 y1
  puts [format "metal_overflow: %d in the %s block (%.1f %.1f to %.1f %.1f um)" [lindex $item 1] $name \
          [expr {$x0 / $unit}] [expr {$y0 / $unit}] [expr {$x1 / $unit}] [expr {$y1 / $unit}]]
}
