# ============================================================================
# eco_route_detail.tcl    Detailed routes of the ECO and antenna repair
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_7_fill
set block [ord::get_db_block]

proc route_detail {report} {
  detailed_route \
    -output_drc           $report \
    -droute_end_iter      $::detail_route_iterations \
    -bottom_routing_layer $::signal_layer_bottom \
    -top_routing_layer    $::signal_layer_top \
    -verbose              1
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

route_detail $build_dir/eco_8_route_detail.drc.rpt

# ----------------------------------------------------------------------------
# Antennas after the detailed route
# ----------------------------------------------------------------------------

# Rerouted nets can break the antenna rule again. Each round adds diodes on
# free sites and routes their nets again.
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  check_antennas -report_file $build_dir/eco_8_route_detail.antenna_$round.rpt
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set spots {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend spots $inst [inst_center $inst]
    }
  }
  place_new_cells $spots
  filler_placement $fill_cells
  global_connect
  route_detail $build_dir/eco_8_route_detail.drc_$round.rpt
  puts "eco_route_detail: antenna round $round, [expr {[llength $spots] / 2}] diodes"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $build_dir/eco_8_route_detail.antenna.rpt
check_placement -verbose -report_file_name $build_dir/eco_8_route_detail.placement.rpt
set violations 0
set reports [lsort [glob -nocomplain $build_dir/eco_8_route_detail.drc*.rpt]]
set file [open [lindex $reports end]]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco_route_detail: $violations router violations, [ant::antenna_violation_count] antenna violations"

# The final stage of the flow reads the routed database under this name
save_stage eco_8_route_detail
save_stage 11_route_detail
