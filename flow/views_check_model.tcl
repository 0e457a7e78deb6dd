# ============================================================================
# views_check_model.tcl    Timing model read back in a wrapper
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set top       $::env(TOP)
set corner    $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

set figures [open $::env(VIEWS_FIGURES) w]
proc figure {args} {
  puts $::figures [join $args "\t"]
  flush $::figures
}
figure corner $corner

# ----------------------------------------------------------------------------
# Model alone
# ----------------------------------------------------------------------------

# Only the model is read, with no kit library beside it
set library ${top}_$corner
read_liberty $views_dir/$library.lib
figure library [get_name [lindex [get_libs $library] 0]]

set file [open $views_dir/$library.lib]
set text [read $file]
close $file
foreach key {nom_voltage nom_temperature} {
  if {[regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)\\s*;" $text -> value]} {
    figure $key $value
  }
}
foreach {-> supply volts} [regexp -all -inline {voltage_map\("(\w+)",\s*([-0-9.]+)\)} $text] {
  figure voltage_map $supply $volts
}

# Bus pins stand beside their bits, so a name with bits of its own is left out
set names [lmap pin [get_lib_pins $library/$top/*] {get_name $pin}]
foreach pin [get_lib_pins $library/$top/*] {
  set name [get_name $pin]
  if {[lsearch -glob $names "$name\\\[*"] >= 0} {
    continue
  }
  figure pin $name [get_property $pin direction]
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

# The wrapper takes the ports of the netlist view, so a model pin that the
# netlist lacks, or the reverse, stops the link
set file [open $views_dir/$top.v]
set netlist [read $file]
close $file
if {![regexp "module $top \\((\[^;\]*)\\);" $netlist -> port_list]} {
  error "views_check_model: no module $top in $views_dir/$top.v"
}
set ports [lmap port [split $port_list ","] {string trim $port}]
set declarations {}
foreach port $ports {
  if {![regexp -line "^\\s*(input|output|inout)\\s+(\\\[\\d+:\\d+\\\]\\s+)?[string map {[ \\[ ] \\]} $port];" \
          $netlist declaration]} {
    error "views_check_model: no declaration of $port in $views_dir/$top.v"
  }
  lappend declarations [string trim $declaration]
}

set wrapper $::env(VIEWS_WRAPPER)
set file [open $wrapper w]
puts $file "module views_wrapper ([join $ports {, }]);"
foreach declaration $declarations {
  puts $file "  $declaration"
}
puts $file "  $top u_chip ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design views_wrapper

# The board's side of the pins as the constraints give it, and every clock
# ideal at its pin. The clock tree inside the model is the model's own
# insertion delay, which counts once the clocks are propagated.
# The model's arcs carry no derate, so the derates of the constraints are
# applied here as the flat netlist has them.
foreach sdc [glob $views_dir/constraints/*.sdc] {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      figure derate [string trim $line]
    }
  }
  close $file
}
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]
foreach clock {clk lnk_clk ring_clk} {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach port [get_ports -filter "direction == output"] {
  set_output_delay 0.0 -clock clk $port
}

foreach port [lsort [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]] {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    if {[llength $path] == 0} {
      continue
    }
    set points [get_property $path points]
    figure arrival_$delay $port [format %.6f [get_property [lindex $points end] arrival]] \
      [get_name [get_property $path startpoint_clock]]
  }
}

figure complete
close $figures
