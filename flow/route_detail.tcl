# ============================================================================
# route_detail.tcl    Detailed routing and antenna check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings route

load_stage 10_fill
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/11_route_detail.drc.rpt \
  -droute_end_iter      $detail_route_iterations \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $build_dir/11_route_detail.antenna.rpt
set violations 0
if {[file exists $build_dir/11_route_detail.drc.rpt]} {
  set file [open $build_dir/11_route_detail.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "11_route_detail: $violations router violations, [ant::antenna_violation_count] antenna violations"

save_stage 11_route_detail
