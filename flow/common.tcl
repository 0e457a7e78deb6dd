# ============================================================================
# common.tcl    Kit views, paths and stage database helpers
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set kit_ref   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Same thread count in every run, so that runs repeat exactly
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# The layout platform's views of the kit, which sign-off reads the layout
# with. Its via rules, pad sites and cell obstructions differ from the kit's
# own LEF files, so a DEF made with those could not be read there.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef     $platform_lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_lef/sg13g2_stdcell.lef \
  $platform_lef/sg13g2_io.lef \
  $platform_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $platform_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform_lef/bondpad_70x70.lef]

set slow_libs [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

# Every stage leaves a database for the next stage and a DEF for the other
# tools, which cannot read this database
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Core box in microns
proc core_box {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set unit  [$block getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
               [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

# Keep-out box in microns, in the northeast corner of the core
proc keepout_box {} {
  lassign [core_box] x0 y0 x1 y1
  return [list [expr {$x1 - $::keepout_size}] [expr {$y1 - $::keepout_size}] $x1 $y1]
}

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A box of a master, as {x0 y0 x1 y1}, where an instance of it with the
# orientation and origin given puts it: turned or mirrored first, then
# moved, as the database's own transform does
proc placed_box {orient origin x0 y0 x1 y1} {
  lassign $origin ox oy
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch -- $orient {
      R0      { lappend corners $x $y }
      R90     { lappend corners [expr {-$y}] $x }
      R180    { lappend corners [expr {-$x}] [expr {-$y}] }
      R270    { lappend corners $y [expr {-$x}] }
      MY      { lappend corners [expr {-$x}] $y }
      MYR90   { lappend corners [expr {-$y}] [expr {-$x}] }
      MX      { lappend corners $x [expr {-$y}] }
      MXR90   { lappend corners $y $x }
      default { error "placed_box: unknown orientation $orient" }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] \
               [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A stage's settings, then those of the grade that GRADE names, which set
# again only what differs from the release
proc use_settings {name} {
  uplevel #0 [list source $::flow_dir/settings/$name.tcl]
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade_file $::flow_dir/settings/$::env(GRADE)/$name.tcl
    if {[file exists $grade_file]} {
      uplevel #0 [list source $grade_file]
    }
  }
}

use_settings floorplan
