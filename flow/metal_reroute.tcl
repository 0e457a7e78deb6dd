# ============================================================================
# metal_reroute.tcl    Listed nets routed again after the detailed route
# ============================================================================

# An ECO stage on the routed database of the metal revision. Each net that
# the settings list loses its wires and is routed again, alone, by an
# incremental global route and a detailed route, with the same antenna cure
# by metal alone. No cell may be added, removed, resized or moved.

source [file join [file dirname [info script]] eco_common.tcl]
source $::env(METAL_SETTINGS)

load_stage metal_3_route_detail
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set nets {}
foreach name $metal_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_reroute: no net $name"
  }
  lappend nets $net
}

# The router's incremental mode routes again only nets with a pin
# connected anew, as in the global route stage
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "metal_reroute: [llength $nets] nets routed again: $metal_reroute_nets"

set metal_route_options {}
if {[info exists ::env(ROUTE_BRIDGES)] && $::env(ROUTE_BRIDGES) ne ""} {
  source $::env(ROUTE_BRIDGES)
}
detailed_route \
  -output_drc           $build_dir/metal_4_reroute.drc.rpt \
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
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    lappend changed $name
  }
}
if {[dict size $after] != [dict size $before] || [llength $changed]} {
  error "metal_reroute: cells changed: [lrange $changed 0 9]"
}
puts "metal_reroute: [dict size $after] cells, none added, removed, resized or moved"

foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "metal_reroute: [plain_name $net] is not routed"
  }
}
check_antennas -report_file $build_dir/metal_4_reroute.antenna.rpt
set antennas [ant::antenna_violation_count]
set file [open $build_dir/metal_4_reroute.drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "metal_reroute: $violations router violations, $antennas antenna violations"

save_stage metal_4_reroute
save_stage 11_route_detail
