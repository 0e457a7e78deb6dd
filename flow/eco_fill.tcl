# ============================================================================
# eco_fill.tcl    Fill cells back in the gaps of the ECO
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_6_route_global

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/eco_7_fill.placement.rpt

set fills 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fills
  }
}
puts "eco_fill: $fills fill cells"

save_stage eco_7_fill
