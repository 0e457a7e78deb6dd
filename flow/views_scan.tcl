# ============================================================================
# views_scan.tcl    Scan chains traced in the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings scan

set views_dir $::env(VIEWS_DIR)

load_stage 12_final
set block [ord::get_db_block]

# Repair puts buffers, delay cells and inverter pairs into the scan links,
# and the trace passes through them
set repeater_patterns {sg13g2_buf_* sg13g2_dlygate* sg13g2_dlyb* sg13g2_inv_*}
set inverter_pattern  sg13g2_inv_*

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::repeater_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "views_scan: no cell $name"
  }
  return $inst
}

# Scan inputs of flops and lockup latches, and the chain's output mux, that
# a net reaches through repeaters, each with the count of inverters passed
proc scan_loads {net mux} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match $::scan_cell_pattern $master] && $pin eq $::scan_data_pin} {
        lappend loads [list flop $inst $inversions]
      } elseif {$master eq $::scan_lockup_master && $pin eq "D"} {
        lappend loads [list lockup $inst $inversions]
      } elseif {$inst eq $mux && $pin eq $::scan_output_pin} {
        lappend loads [list out $inst $inversions]
      } elseif {[is_repeater $inst]} {
        lappend queue [list [output_net $inst] [expr {$inversions + [string match $::inverter_pattern $master]}]]
      }
    }
  }
  return $loads
}

# The cell that drives a net, behind any repeaters
proc source_cell {net} {
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# The pad cell of a port, and whether a net reaches it through repeaters
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "views_scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "views_scan: no pad cell on $port"
}

proc reaches_pad {net pad} {
  set queue [list $net]
  for {set hops 0} {[llength $queue] > 0 && $hops < 1000} {incr hops} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $pad} {
        return 1
      }
      if {[is_repeater $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set summary {}
set order   {}
set traced  [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in  ${scan_input_port}\[$chain\]
  set scan_out ${scan_output_port}\[$chain\]
  set gate     [find_cell scan_in_gate_$chain]
  set mux      [find_cell [format $scan_output_mux $chain]]

  # The gate takes the scan input pad and test_mode, and the mux drives the
  # scan output pad
  set in_pad   [port_pad $scan_in]
  set test_pad [port_pad $scan_test_port]
  foreach {pin pad} [list A $in_pad B $test_pad] {
    if {[source_cell [[$gate findITerm $pin] getNet]] ne $pad} {
      error "views_scan: input $pin of [plain_name $gate] does not come from [plain_name $pad]"
    }
  }
  if {![reaches_pad [output_net $mux] [port_pad $scan_out]]} {
    error "views_scan: [plain_name $mux] does not reach the pad of $scan_out"
  }

  set net      [output_net $gate]
  set flops    0
  set lockups  0
  set position 0
  set first    ""
  set last     ""
  while 1 {
    set loads [scan_loads $net $mux]
    if {[llength $loads] != 1} {
      error "views_scan: chain $chain after position $position reaches [llength $loads] scan inputs: $loads"
    }
    lassign [lindex $loads 0] kind inst link_inversions
    if {$link_inversions % 2} {
      error "views_scan: chain $chain inverts its data ahead of position $position"
    }
    if {$kind eq "out"} {
      break
    }
    if {[dict exists $traced $inst]} {
      error "views_scan: [plain_name $inst] is in chain $chain and chain [dict get $traced $inst]"
    }
    dict set traced $inst $chain
    lappend order [list $chain $position $kind [plain_name $inst]]
    incr position
    if {$kind eq "flop"} {
      incr flops
      if {$first eq ""} {
        set first [plain_name $inst]
      }
      set last [plain_name $inst]
      set net [[$inst findITerm Q] getNet]
    } else {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    }
  }
  lappend summary [list $chain $flops $lockups $scan_in $scan_out $first $last]
  puts "views_scan: chain $chain $flops flops, $lockups lockup latches, $scan_in to $scan_out"
}

# Every scan flop of the layout is in exactly one chain
set scan_flops 0
set left_out   {}
foreach inst [$block getInsts] {
  if {[string match $scan_cell_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $traced $inst]} {
      lappend left_out [plain_name $inst]
    }
  }
}
if {[llength $left_out] > 0} {
  error "views_scan: [llength $left_out] scan flops in no chain, such as [lrange $left_out 0 4]"
}
puts "views_scan: $scan_flops scan flops in $scan_chain_count chains"

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

set file [open $views_dir/scan_chains.csv w]
puts $file "chain,length,lockups,scan_in,scan_out,first_cell,last_cell"
foreach row $summary {
  puts $file [join $row ","]
}
close $file

set file [open $views_dir/scan_order.csv w]
puts $file "chain,position,kind,cell"
foreach row $order {
  puts $file [join $row ","]
}
close $file
