# ============================================================================
# metal_route_global.tcl    Global routes of the trunk nets under the rule
# ============================================================================

# The wires of each trunk net that took the rule are removed, and the
# router's incremental mode routes those nets again on its gcell grid. No
# cell is added, removed, resized or moved.

source [file join [file dirname [info script]] eco_common.tcl]

load_stage metal_1_trunks
set block [ord::get_db_block]

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set nets {}
set file [open $build_dir/metal_trunks.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
      error "metal_route_global: no net [lindex $line 1]"
    }
    lappend nets $net
  }
}
close $file

# The router routes again only the nets that change while it is in its
# incremental mode, so each trunk net has one pin connected anew there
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
global_route -end_incremental -congestion_report_file $build_dir/metal_2_route_global.congestion.rpt
puts "metal_route_global: [llength $nets] trunk nets routed again"

save_stage metal_2_route_global
