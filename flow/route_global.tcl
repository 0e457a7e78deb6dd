# ============================================================================
# route_global.tcl    Global routing, repair and antenna diodes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings cts
use_settings route

load_stage 8_cts
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# Further hold margin into the SRAMs, as in the tree stage
foreach {mode sdc} $timing_modes {
  set_mode $mode
  set_clock_uncertainty -hold $sram_hold_uncertainty \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "name =~ A*CLK"]
}
if {[info exists link_setup_uncertainty]} {
  source $flow_dir/link_margin.tcl
}
propagate_clocks

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations  $congestion_iterations \
  -congestion_report_file $build_dir/9_route_global.congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_scenes 9_route_global.first

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
check_antennas -report_file $build_dir/9_route_global.antenna.rpt
check_placement -verbose -report_file_name $build_dir/9_route_global.placement.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes 9_route_global

save_stage 9_route_global
