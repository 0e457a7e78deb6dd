# ============================================================================
# hold_demand.tcl    Which mode and corner demands each hold delay
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings demand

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
if {![dict exists $demand_corners $corner]} {
  error "hold_demand: no sign-off corner $corner, only [dict keys $demand_corners]"
}

# Sign-off's Liberty files of the corner
set views [dict get $demand_corners $corner]
set libs [list $demand_stdcell_dir/sg13g2_stdcell_${corner}.lib \
               $kit_ref/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib]
foreach macro $demand_macros {
  lappend libs $kit_ref/sg13g2_sram/lib/${macro}_[dict get $views sram].lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DEMAND_DB)

# An empty DEMAND_SPEF times the wires as pin loads alone, which is only
# for trials. A SPEF named but missing stops the session.
set spef $::env(DEMAND_SPEF)
set scene_spef {}
if {$spef eq ""} {
  puts "hold_demand: no parasitics read"
} else {
  if {![file readable $spef]} {
    error "hold_demand: no parasitics file $spef"
  }
  read_spef -name $corner $spef
  set scene_spef [list -spef $corner]
}

# Port delays count from the mean clock arrival once the tree stands, so
# the flag is set before the constraints are read, as sign-off does
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $modes {
  define_scene $mode -mode $mode -liberty $libs {*}$scene_spef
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

set slacks {}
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
    set setup_slack [path_slack $setup]
    dict set slacks $mode $end [list min $hold_slack max $setup_slack]
    set bare -
    if {$hold_slack ne "NaN"} {
      set bare [format %.3f [expr {$hold_slack - $total}]]
    }
    puts $file [format "%-48s %-6s %-16s %9s %6d %9.3f %12s %9s" $end $mode $corner $hold_slack $count $total \
                  $bare $setup_slack]
    set log [open $out_file.$mode.paths a]
    puts $log "==== $end $mode $corner"
    puts $log $hold
    puts $log $setup
    close $log
  }
}
close $file
puts "hold_demand: [expr {[llength $ends]}] ends at $corner into $out_file"

# ----------------------------------------------------------------------------
# Agreement with sign-off
# ----------------------------------------------------------------------------

# Worst slack of each end by side from a sign-off table, whose rows read
# slack, side, check, port flag, slack (ns), end pin and start pin
proc signoff_slacks {table} {
  if {![file readable $table]} {
    error "hold_demand: no sign-off table $table"
  }
  set found {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side check port slack end
    if {[llength $fields] != 7 || ![string is double -strict $slack]} {
      close $file
      error "hold_demand: unreadable row in $table: $line"
    }
    if {$check ni {setup hold}} {
      continue
    }
    if {![dict exists $found $side $end] || $slack < [dict get $found $side $end]} {
      dict set found $side $end $slack
    }
  }
  close $file
  return $found
}

# Each end's setup and hold against sign-off's, into a table beside the
# figures. The session fails on a difference over the tolerance and on an
# end that either side has no slack for.
set signoff_dir [expr {[info exists ::env(DEMAND_SIGNOFF)] ? $::env(DEMAND_SIGNOFF) : ""}]
if {$signoff_dir ne ""} {
  set failed 0
  set worst 0.0
  set file [open $out_file.signoff w]
  puts $file [format "%-48s %-6s %-16s %-6s %9s %9s %9s" end mode corner check signoff session difference]
  foreach {mode sdc} $modes {
    set reference [signoff_slacks $signoff_dir/timing/$mode/$corner/sta.tsv]
    foreach end $ends {
      foreach {side check} {max setup min hold} {
        set session [dict get $slacks $mode $end $side]
        if {![dict exists $reference $side $end] || $session eq "NaN" || ![string is double -strict $session]} {
          puts $file [format "%-48s %-6s %-16s %-6s %9s %9s %9s" $end $mode $corner $check - $session missing]
          set failed 1
          continue
        }
        set signoff [dict get $reference $side $end]
        set difference [expr {$session - $signoff}]
        set worst [expr {max($worst, abs($difference))}]
        if {abs($difference) > $demand_tolerance} {
          set failed 1
        }
        puts $file [format "%-48s %-6s %-16s %-6s %9.3f %9.3f %+9.3f" $end $mode $corner $check $signoff $session $difference]
      }
    }
  }
  close $file

  puts [format "hold_demand: worst difference from sign-off %.3f ns at %s, limit %.3f ns, into %s" \
          $worst $corner $demand_tolerance $out_file.signoff]
  if {$failed} {
    puts "hold_demand: FAIL, the session disagrees with sign-off or misses an end"
    exit 1
  }
}
