# ============================================================================
# fill.tcl    Fill cells in every row gap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings route

load_stage 9_route_global

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/10_fill.placement.rpt

set fills 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fills
  }
}
puts "10_fill: $fills fill cells"

save_stage 10_fill
