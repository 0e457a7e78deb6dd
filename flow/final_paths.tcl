# ============================================================================
# final_paths.tcl    Link input and SRAM read slacks for correlation
# ============================================================================

# Sourced by the final stage once the extraction is read

set paths_file [open $build_dir/final.paths.tsv w]

# ----------------------------------------------------------------------------
# Link capture registers
# ----------------------------------------------------------------------------

set link_data_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $link_capture_registers {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend link_data_pins "[$inst getName]/D"
      break
    }
  }
}
if {[llength $link_data_pins] != $link_capture_count} {
  error "final_paths: [llength $link_data_pins] link capture registers, $link_capture_count expected"
}

foreach {scene kind} {func_slow max mbist_slow max func_fast min mbist_fast min shift_fast min} {
  foreach pin $link_data_pins {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $kind -scenes $scene] 0]
    if {$path eq ""} {
      error "final_paths: no $kind path to $pin in $scene"
    }
    puts $paths_file [join [list link $scene $kind [get_full_name [get_property $path endpoint]] \
                              [format %.6f [get_property $path slack]]] \t]
  }
}

# ----------------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------------

set sram_clock_pins_all [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *] \
                           -filter "name == A_CLK"]
foreach scene {func_slow mbist_slow} {
  set paths [find_timing_paths -from $sram_clock_pins_all -path_delay max -scenes $scene \
               -group_path_count 5 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "final_paths: no SRAM read path in $scene"
  }
  foreach path $paths {
    puts $paths_file [join [list sram $scene max [get_full_name [get_property $path endpoint]] \
                              [format %.6f [get_property $path slack]]] \t]
  }
}
close $paths_file
puts "final_paths: [llength $link_data_pins] link ends and the SRAM read paths written"
