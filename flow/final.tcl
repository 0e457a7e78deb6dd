# ============================================================================
# final.tcl    Final database, DEF, netlist and extracted timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place

# The grade's layout reaches this stage through its sizing ECO
load_stage [expr {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne "" ? $::env(FINAL_FROM) : "11_route_detail"}]
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# ----------------------------------------------------------------------------
# Files for sign-off
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $build_dir/12_final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# Die and keep-out for the seal ring and the density fill of the GDS
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set file  [open $build_dir/final.geometry w]
puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
              [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
puts $file "keepout [keepout_box]"
close $file

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
report_scenes final
