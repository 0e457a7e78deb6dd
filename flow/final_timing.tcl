# ============================================================================
# final_timing.tcl    Final timing of the grade on sign-off's corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings cts
source $flow_dir/settings/demand.tcl

# ----------------------------------------------------------------------------
# Sign-off's Liberty files
# ----------------------------------------------------------------------------

# The standard cells and SRAMs take the layout platform's views, as
# sign-off does, and the kit's are not read, since they share their names
proc corner_libs {corner} {
  set views [dict get $::demand_corners $corner]
  set libs [list $::demand_stdcell_dir/sg13g2_stdcell_${corner}.lib \
                 $::kit_ref/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib]
  foreach macro $::demand_macros {
    lappend libs $::demand_stdcell_dir/${macro}_[dict get $views sram].lib
  }
  return $libs
}
set slow_libs [corner_libs slow_1p08V_125C]
set fast_libs [corner_libs fast_1p32V_m40C]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

read_db $build_dir/12_final.odb
set ::clock_tree_built 1
set sdc_dir [file dirname $::env(SDC)]
foreach {mode sdc} [list func $sdc_dir/gmel_func.sdc shift $sdc_dir/gmel_shift.sdc mbist $sdc_dir/gmel_mbist.sdc] {
  read_sdc -mode $mode $sdc
  lappend timing_modes $mode $sdc
}

# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------

# The kit's rules are nominal, so the capacitance of the extraction is
# scaled in the unit of each corner's copy
foreach {corner scale} $final_capacitance_scale {
  set source [open $build_dir/final_nominal.spef]
  set target [open $build_dir/final_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$scaled} {
    error "final_timing: no capacitance unit of 1 PF in final_nominal.spef"
  }
  read_spef -name final_$corner $build_dir/final_$corner.spef
}

foreach {mode sdc} $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef final_slow
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef final_fast
}
foreach {mode sdc} $timing_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Ends compared with sign-off
# ----------------------------------------------------------------------------

source $flow_dir/final_paths.tcl
