# ============================================================================
# link_margin.tcl    Repair margin of the link inputs
# ============================================================================

# Sourced by the stages that repair, with the modes read

set link_margin_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $link_capture_registers {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend link_margin_pins "[$inst getName]/CLK"
      break
    }
  }
}
if {[llength $link_margin_pins] != $link_capture_count} {
  error "link_margin: [llength $link_margin_pins] link capture registers, $link_capture_count expected"
}

foreach mode $link_uncertainty_modes {
  set_mode $mode
  set_clock_uncertainty -setup $link_setup_uncertainty [get_pins $link_margin_pins]
  set_clock_uncertainty -hold  $link_hold_uncertainty  [get_pins $link_margin_pins]
}
puts [format "link_margin: setup uncertainty %.2f ns on %d link capture pins in %s" \
        $link_setup_uncertainty [llength $link_margin_pins] $link_uncertainty_modes]
