# ============================================================================
# link_margin.tcl    Repair margins of the link inputs and SRAM reads
# ============================================================================

# Sourced by the stages that repair, with the modes read

proc margin_clock_pins {patterns count what} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend pins "[$inst getName]/CLK"
        break
      }
    }
  }
  if {[llength $pins] != $count} {
    error "link_margin: [llength $pins] $what, $count expected"
  }
  return $pins
}

set link_margin_pins [margin_clock_pins $link_capture_registers $link_capture_count "link capture registers"]
foreach mode $link_uncertainty_modes {
  set_mode $mode
  set_clock_uncertainty -setup $link_setup_uncertainty [get_pins $link_margin_pins]
  set_clock_uncertainty -hold  $link_hold_uncertainty  [get_pins $link_margin_pins]
}
puts [format "link_margin: setup uncertainty %.2f ns on %d link capture pins in %s" \
        $link_setup_uncertainty [llength $link_margin_pins] $link_uncertainty_modes]

if {[info exists sram_read_registers]} {
  set sram_margin_pins [margin_clock_pins $sram_read_registers $sram_read_count "SRAM read registers"]
  foreach mode $link_uncertainty_modes {
    set_mode $mode
    set_clock_uncertainty -setup $sram_read_uncertainty [get_pins $sram_margin_pins]
    set_clock_uncertainty -hold  $sram_read_hold        [get_pins $sram_margin_pins]
  }
  puts [format "link_margin: setup uncertainty %.2f ns on %d SRAM read registers in %s" \
          $sram_read_uncertainty [llength $sram_margin_pins] $link_uncertainty_modes]
}
