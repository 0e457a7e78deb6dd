# ============================================================================
# place_global.tcl    Global placement, design repair and timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place

load_stage 5_pdn
source $flow_dir/timing.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set signal_trees [expr {[info exists signal_tree_pins] && [llength $signal_tree_pins]}]
if {$signal_trees} {
  source $flow_dir/signal_trees.tcl
  set signal_roots [signal_tree_roots]
  hold_signal_nets $signal_roots
}

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair of slew, capacitance and fanout
# ----------------------------------------------------------------------------

# The scan enable and the resets reach thousands of pins and get their
# buffer trees here. Ports keep no buffer: each has its pad cell.
if {$signal_trees} {
  build_signal_trees $signal_roots
}
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_place_global

save_stage 6_place_global
