# ============================================================================
# metal_route_detail.tcl    Detailed routes of the metal revision
# ============================================================================

# The detailed router routes the trunk nets under the rule and may rip up
# and reroute neighbouring signal nets. Antenna violations are cured by
# metal bridges alone, since a diode is a cell. The stage fails if any cell
# was added, removed, resized or moved, fill cells included.

source [file join [file dirname [info script]] eco_common.tcl]

load_stage metal_2_route_global
set block [ord::get_db_block]

# Every cell with its master, place and orientation, before the route
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# A bad case moves one cell by a site ahead of the route, and the stage
# must stop on it
if {[info exists ::env(METAL_CASE_MOVE)] && $::env(METAL_CASE_MOVE) ne ""} {
  set inst [find_cell [db_name $::env(METAL_CASE_MOVE)]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}

# Options of the router that cure antenna violations by metal alone
set metal_route_options {}
if {[info exists ::env(ROUTE_BRIDGES)] && $::env(ROUTE_BRIDGES) ne ""} {
  source $::env(ROUTE_BRIDGES)
}

detailed_route \
  -output_drc           $build_dir/metal_3_route_detail.drc.rpt \
  -droute_end_iter      $detail_route_iterations \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -verbose              1 \
  {*}$metal_route_options

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set after [cell_places]
set changed {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $after $name] ne $place} {
    lappend changed "$name [dict get $after $name], was $place"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend changed "$name added ($place)"
  }
}
if {[llength $changed]} {
  error "metal_route_detail: [llength $changed] cells changed: [lrange $changed 0 9]"
}
puts "metal_route_detail: [dict size $after] cells, none added, removed, resized or moved"

check_antennas -report_file $build_dir/metal_3_route_detail.antenna.rpt
set antennas [ant::antenna_violation_count]
set file [open $build_dir/metal_3_route_detail.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "metal_route_detail: $violations router violations, $antennas antenna violations"

# The final stage of the flow reads the routed database under this name
save_stage metal_3_route_detail
save_stage 11_route_detail
