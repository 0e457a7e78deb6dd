# ============================================================================
# eco_route_global.tcl    Global routes of the changed nets and antennas
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_5_repair
set block [ord::get_db_block]
set nets [read_eco_nets $build_dir/eco_nets.txt]

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# The router routes again only the nets that change while it is in its
# incremental mode, so each net of the ECO has one pin connected anew there
global_route -start_incremental
set count 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr count
}
global_route -end_incremental -congestion_report_file $build_dir/eco_6_route_global.congestion.rpt
puts "eco_route_global: $count nets routed again"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go on free sites next to the pins that they protect, like the
# other new cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set spots {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend spots $inst [inst_center $inst]
  }
}
if {[llength $spots]} {
  place_new_cells $spots
}
global_route -end_incremental
check_antennas -report_file $build_dir/eco_6_route_global.antenna.rpt
check_placement -verbose -report_file_name $build_dir/eco_6_route_global.placement.rpt
puts "eco_route_global: [expr {[llength $spots] / 2}] antenna diodes added"

write_eco_nets $build_dir/eco_nets.txt $nets
save_stage eco_6_route_global
