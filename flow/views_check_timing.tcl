# ============================================================================
# views_check_timing.tcl    Netlist, parasitics and constraints read back
# ============================================================================

source [file join [file dirname [info script]] views_corners.tcl]

set views_dir $::env(VIEWS_DIR)
set top       $::env(TOP)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set sdc       $::env(VIEW_SDC)
set_thread_count $::env(THREADS)

# Figures go to a file of their own, which the judge reads. It ends with a
# line of its own, so a session that stops early leaves a file that fails.
set figures [open $::env(VIEWS_FIGURES) w]
proc figure {args} {
  puts $::figures [join $args "\t"]
  flush $::figures
}
figure corner $corner
figure mode $mode

# ----------------------------------------------------------------------------
# Netlist on the corner's libraries
# ----------------------------------------------------------------------------

read_corner_libraries $corner
read_verilog $views_dir/$top.v
link_design $top
figure linked [llength [get_cells *]]

# The layout tool's own timer settings, which make it time gates as
# sign-off's timer does (an empty name where it needs none)
if {$::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction holds no net between a port and its pad cell, which
# is the bond pad's own metal, so exactly the port nets stay unannotated
read_spef $views_dir/${top}_$corner.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial     -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set inner {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $driver]]] == 0} {
    lappend inner $name
  }
}
figure unannotated $unannotated
figure partial $partial
figure unannotated_inner [llength $inner] {*}[lrange $inner 0 4]

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The copies are read from the views folder, where their source lines hold
cd $views_dir
read_sdc $sdc
set_propagated_clock [all_clocks]

figure setup [format %.6f [worst_slack -max]]
figure hold  [format %.6f [worst_slack -min]]

# ----------------------------------------------------------------------------
# Arrival at the outputs
# ----------------------------------------------------------------------------

# Latest and earliest arrival at each output that a path reaches, counted
# from its launching clock's edge at that clock's source port, for the
# timing models to be compared with
foreach port [lsort [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]] {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    if {[llength $path] == 0} {
      continue
    }
    set points [get_property $path points]
    figure arrival_$delay $port [format %.6f [get_property [lindex $points end] arrival]]
  }
}

figure complete
close $figures
