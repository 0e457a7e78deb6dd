# ============================================================================
# link_delay.tcl    Functional link clock delay ahead of its mux
# ============================================================================

# Sourced by the tree stage once the trees stand

# ----------------------------------------------------------------------------
# Link capture registers
# ----------------------------------------------------------------------------

set link_clock_pins {}
foreach inst [$block getInsts] {
  foreach pattern $link_capture_registers {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend link_clock_pins "[$inst getName]/CLK"
      break
    }
  }
}
if {[llength $link_clock_pins] != $link_capture_count} {
  error "link_delay: [llength $link_clock_pins] link capture registers, $link_capture_count expected"
}

proc link_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp {\(lnk_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "link_delay: no lnk_clk arrival at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Buffers ahead of the functional input
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set slow_start [link_arrival $link_clock_pins func_slow]
set fast_start [link_arrival $link_clock_pins func_fast]

# Each buffer goes between the chain and the mux, so the chain grows back
# from the mux input
set added 0
set delay 0.0
while {$delay < $link_delay - $link_delay_tolerance} {
  if {$added == $link_delay_buffers} {
    error [format "link_delay: %.3f ns after %d buffers" $delay $added]
  }
  insert_buffer -buffer_cell $link_delay_buffer -load_pins [get_pins $link_delay_pin] \
    -buffer_name link_delay -net_name link_delay_net
  incr added
  estimate_parasitics -placement
  set delay [expr {[link_arrival $link_clock_pins func_slow] - $slow_start}]
  puts [format "link_delay: %d buffers, %.3f ns at the slow corner" $added $delay]
}
if {$delay > $link_delay + $link_delay_tolerance} {
  error [format "link_delay: %.3f ns, %.2f ns wanted" $delay $link_delay]
}
set fast_delay [expr {[link_arrival $link_clock_pins func_fast] - $fast_start}]
puts [format "link_delay: %d buffers ahead of %s, capture clock %.3f ns later at the slow corner, %.3f ns at the fast corner (from %.3f and %.3f ns over %d registers)" \
        $added $link_delay_pin $delay $fast_delay $slow_start $fast_start [llength $link_clock_pins]]
