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

set markers 0
set in_channel 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      incr markers
      set x [expr {($x0 + $x1) / 2 * $unit}]
      set y [expr {($y0 + $y1) / 2 * $unit}]
      if {$x >= $channel_x0 && $x <= $channel_x1 && $y >= $channel_y0 && $y <= $channel_y1} {
        incr in_channel
      }
    }
  }
  close $file
}
puts [format "metal_overflow: %d congestion markers, %d in the clock channel (x %.2f to %.2f um)" \
        $markers $in_channel [expr {$channel_x0 / $unit}] [expr {$channel_x1 / $unit}]]
