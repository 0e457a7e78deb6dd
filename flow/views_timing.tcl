# ============================================================================
# views_timing.tcl    Timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set sdc       $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the model of the fast corner
# takes the slow corner's clock-to-output delays
source $flow_dir/views_corners.tcl
read_corner_libraries $corner
lassign [dict get $corner_conditions $corner] core_volts pad_volts temperature

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A driving cell on a port would be counted into every arc of the model,
# and one from a single corner's library into the other corners' too
proc sdc_files {sdc} {
  set files [list $sdc]
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      lappend files {*}[sdc_files $sourced]
    }
  }
  close $file
  return $files
}

foreach file_name [sdc_files $sdc] {
  set file [open $file_name]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_driving_cell.*$} $text line]} {
    error "views_timing: $file_name sets a driving cell: $line"
  }
}

load_stage 12_final
set top [[ord::get_db_block] getName]

# The layout tool's own timer settings, as in the read-back of the views
if {$::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The view's parasitics are sign-off's own extraction of this corner, so the
# model is timed on the wires that the chip was signed off with
read_spef $views_dir/${top}_$corner.spef

puts [format "views_timing: %s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $views_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# The writer maps every supply to the core voltage. The pad ring supplies
# are set to the pad library's voltage of the corner instead.
set file [open $model]
set text [read $file]
close $file
set mapped [regsub -all {voltage_map\("IOVDD", [0-9.]+\);} $text \
              [format {voltage_map("IOVDD", %.2f);} $pad_volts] text]
if {$mapped != 1} {
  error "views_timing: $mapped voltage maps of IOVDD in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views_timing: $corner model, core $core_volts V, pad ring $pad_volts V, $temperature C"
