# ============================================================================
# scenes.tcl    Timing of every mode at the slow and fast corners
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set fast_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# Every mode of sign-off, each with its own constraints, at both corners.
# Setup binds at the slow corner and hold at the fast one, but each scene
# is timed both ways. The modes' files stand beside the stage's own SDC.
set sdc_dir [file dirname $::env(SDC)]
set timing_modes [list \
  func  $sdc_dir/gmel_func.sdc \
  shift $sdc_dir/gmel_shift.sdc \
  mbist $sdc_dir/gmel_mbist.sdc]

proc read_modes {} {
  foreach {mode sdc} $::timing_modes {
    read_sdc -mode $mode $sdc
  }
}

proc define_scenes {} {
  foreach {mode sdc} $::timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
}

proc propagate_clocks {} {
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::timing_modes 0]
}

# Port delays count from the mean clock arrival once the tree stands, so
# the constraints are read again after the tree with this flag set
set ::clock_tree_built [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]

read_modes
define_scenes
if {$::clock_tree_built} {
  propagate_clocks
}

# ----------------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Figures of a stage
# ----------------------------------------------------------------------------

proc scene_names {} {
  set names {}
  foreach {mode sdc} $::timing_modes {
    lappend names ${mode}_slow ${mode}_fast
  }
  return $names
}

# Worst slack of each scene and the standard cells, into the stage's report
# and the log
proc report_scenes {name} {
  set report $::build_dir/$name.rpt
  set file [open $report w]
  foreach scene [scene_names] {
    puts $file [format "%-12s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" $scene \
                  [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                  [worst_slack -min -scene $scene]]
  }
  close $file

  foreach scene [scene_names] {
    report_checks -path_delay max -scene $scene -group_path_count 3 -format full_clock_expanded >> $report
    report_checks -path_delay min -scene $scene -group_path_count 3 -format full_clock_expanded >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report

  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match {sg13g2_fill_*} [$master getName]] \
                         && ![string match {sg13g2_decap_*} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    }
  }

  set setup_scene [lindex [scene_names] 0]
  set hold_scene  [lindex [scene_names] 0]
  foreach scene [scene_names] {
    if {[worst_slack -max -scene $scene] < [worst_slack -max -scene $setup_scene]} {
      set setup_scene $scene
    }
    if {[worst_slack -min -scene $scene] < [worst_slack -min -scene $hold_scene]} {
      set hold_scene $scene
    }
  }
  set figures [format "%s: wns %.3f ns (%s), tns %.3f ns, hold %.3f ns (%s), cells %d, cell area %.0f um2" \
                 $name [worst_slack -max] $setup_scene [total_negative_slack -max] \
                 [worst_slack -min] $hold_scene $cells $cell_area]
  puts $figures
  set file [open $report a]
  puts $file $figures
  close $file
}
