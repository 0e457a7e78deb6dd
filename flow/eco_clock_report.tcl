# ============================================================================
# eco_clock_report.tcl    Clock arrival at the new leaves and their neighbours
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_slow_libraries
set ::clock_tree_built 1
read_sdc constraints/gmel_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco_clock_report: no clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers under every leaf that hangs on the parent nets of the new
# leaves, named in the ECO's settings by the parent nets of its trial run
set file [open $::env(CLOCK_REPORT) w]
puts $file [format "%-48s %-32s %s" register leaf arrival_ns]
set arrivals {}
foreach parent_name $::env(CLOCK_PARENTS) {
  set parent [$block findNet $parent_name]
  if {$parent eq "NULL"} {
    error "eco_clock_report: no net $parent_name"
  }
  foreach buffer_pin [net_sinks $parent] {
    set leaf [[output_iterm [$buffer_pin getInst]] getNet]
    foreach sink [net_sinks $leaf] {
      if {[[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      set name [plain_name [$sink getInst]]
      set arrival [clock_arrival "[[$sink getInst] getName]/CLK"]
      lappend arrivals $arrival
      puts $file [format "%-48s %-32s %.4f" $name [$leaf getName] $arrival]
    }
  }
}
set arrivals [lsort -real $arrivals]
puts $file [format "registers %d, arrival %.4f to %.4f ns, spread %.4f ns" [llength $arrivals] \
              [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
close $file
puts "eco_clock_report: [llength $arrivals] registers, spread [format %.4f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] ns"
