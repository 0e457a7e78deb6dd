# ============================================================================
# hold_demand.tcl    Which mode and corner demands each hold delay
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(DEMAND_CORNER)
set modes    $::env(DEMAND_MODES)
set ends     $::env(DEMAND_ENDS)
set out_file $::env(DEMAND_OUT)

# ----------------------------------------------------------------------------
# Layout, one corner and one mode
# ----------------------------------------------------------------------------

# One mode and one corner a session, as sign-off times them, so that no
# scene takes another's clock latency
if {[llength $modes] != 2} {
  error "hold_demand: one mode and its SDC, not $modes"
}

set libs [glob $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib \
                  $kit_ref/sg13g2_io/lib/sg13g2_io_[lindex [split $corner _] 0]_*V_3*V_[lindex [split $corner _] 2].lib \
                  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_[lindex [split $corner _] 0]_*.lib]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DEMAND_DB)
read_spef -name $corner $::env(DEMAND_SPEF)

foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  define_scene $mode -mode $mode -liberty $libs -spef $corner
}
foreach {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Hold and setup of each end, with its delay cells counted
# ----------------------------------------------------------------------------

# A delay cell's increment is read on its output pin line of the path
proc delay_cells {text} {
  set count 0
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+\S+/X \((sg13g2_dly\S+)\)} $line -> incr master]} {
      incr count
      set total [expr {$total + $incr}]
    }
  }
  return [list $count $total]
}

proc path_slack {text} {
  if {[regexp {\n\s*([-0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return NaN
}

set file [open $out_file w]
puts $file [format "%-48s %-6s %-16s %9s %6s %9s %12s %9s" end mode corner hold cells delay "hold bare" setup]
foreach end $ends {
  foreach {mode sdc} $modes {
    set_mode $mode
    set pins [get_pins -quiet $end]
    if {[llength $pins] == 0} {
      error "hold_demand: no pin $end"
    }
    with_output_to_variable hold  [list report_checks -path_delay min -scene $mode -to $pins -format full -digits 3]
    with_output_to_variable setup [list report_checks -path_delay max -scene $mode -to $pins -format full -digits 3]
    lassign [delay_cells $hold] count total
    set hold_slack [path_slack $hold]
    set bare [expr {$hold_slack eq "NaN" ? "NaN" : $hold_slack - $total}]
    puts $file [format "%-48s %-6s %-16s %9s %6d %9.3f %12s %9s" $end $mode $corner $hold_slack $count $total \
                  [expr {$bare eq "NaN" ? "-" : [format %.3f $bare]}] [path_slack $setup]]
    set log [open $out_file.$mode.paths a]
    puts $log "==== $end $mode $corner"
    puts $log $hold
    puts $log $setup
    close $log
  }
}
close $file
puts "hold_demand: [expr {[llength $ends]}] ends at $corner into $out_file"
