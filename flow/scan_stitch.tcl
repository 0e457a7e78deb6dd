# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings scan

load_stage 6_place_global
source $flow_dir/timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Names without the escapes of the database, as the netlist spells them
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "scan: no cell $name"
  }
  return $inst
}

proc input_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "scan: no pad cell on $port"
}

# Net on the core side of an input pad
proc pad_output_net {port} {
  set pad [input_pad $port]
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${port}_core]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan: no pad output for $port"
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Scan flops and their clock branches
# ----------------------------------------------------------------------------

set branch_names {}
foreach {branch root} $scan_branches {
  set branch_root([find_cell $root]) $branch
  lappend branch_names $branch
}
set gate_test_pin [dict create {*}$scan_clock_gates]

# Buffers, inverters and clock gates are passed on the way to the root
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[info exists ::branch_root($cell)]} {
      return $::branch_root($cell)
    }
    if {[dict exists $::gate_test_pin [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $cell]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: clock of [plain_name $inst] reaches no clock branch"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_cell_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
    set branch_of($inst) [clock_branch $inst]
    lappend branch_flops($branch_of($inst)) $inst
    set box [$inst getBBox]
    set location($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach branch $branch_names {
  if {![info exists branch_flops($branch)]} {
    set branch_flops($branch) {}
  }
  puts "scan: branch $branch [llength $branch_flops($branch)] flops"
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# The second stage is found by name, as repair may have buffered the net
# between the stages
foreach flop $flops {
  set name [plain_name $flop]
  set cut [string last /$scan_sync_second $name]
  if {$cut >= 0} {
    set second_stage([string range $name 0 $cut]) $flop
  }
}

set pairs 0
foreach flop $flops {
  set name [plain_name $flop]
  if {![string match $scan_sync_first $name]} {
    continue
  }
  set prefix [string range $name 0 [string last / $name]]
  if {![info exists second_stage($prefix)] || $branch_of($second_stage($prefix)) ne $branch_of($flop)} {
    error "scan: no second stage beside $name"
  }
  set sync_second($flop) $second_stage($prefix)
  set sync_first($second_stage($prefix)) $flop
  incr pairs
}
puts "scan: $pairs synchronizers, each first stage followed by its second"

# ----------------------------------------------------------------------------
# Order by nearest neighbour within each branch
# ----------------------------------------------------------------------------

# Flops are binned on a grid, and each search widens ring by ring until no
# closer bin can remain
proc nearest_tour {members x y} {
  set bin [microns_to_dbu $::scan_bin_size]
  set rings 1
  foreach flop $members {
    lassign $::location($flop) flop_x flop_y
    set key [expr {$flop_x / $bin}],[expr {$flop_y / $bin}]
    lappend bins($key) $flop
    set bin_of($flop) $key
    set rings [expr {max($rings, $flop_x / $bin + 1, $flop_y / $bin + 1)}]
  }

  # A branch opens with a flop outside any synchronizer, so that no first
  # stage takes scan data across a lockup latch
  set unpaired 0
  foreach flop $members {
    if {![info exists ::sync_second($flop)] && ![info exists ::sync_first($flop)]} {
      incr unpaired
    }
  }

  set tour {}
  set left [llength $members]
  while {$left > 0} {
    set first_pick [expr {[llength $tour] == 0 && $unpaired > 0}]
    set center_x [expr {$x / $bin}]
    set center_y [expr {$y / $bin}]
    set best "NULL"
    set best_distance 0
    for {set ring 0} {$ring <= 2 * $rings} {incr ring} {
      if {$best ne "NULL" && ($ring - 1) * $bin > $best_distance} {
        break
      }
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {abs($i) != $ring && abs($j) != $ring} {
            continue
          }
          set key [expr {$center_x + $i}],[expr {$center_y + $j}]
          if {![info exists bins($key)]} {
            continue
          }
          foreach flop $bins($key) {
            if {$first_pick && ([info exists ::sync_second($flop)] || [info exists ::sync_first($flop)])} {
              continue
            }
            lassign $::location($flop) flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
            }
          }
        }
      }
    }

    # A synchronizer enters as its pair, first stage ahead
    set step [list $best]
    if {[info exists ::sync_second($best)]} {
      set step [list $best $::sync_second($best)]
    } elseif {[info exists ::sync_first($best)]} {
      set step [list $::sync_first($best) $best]
    }
    foreach flop $step {
      set key $bin_of($flop)
      set bins($key) [lreplace $bins($key) [set at [lsearch -exact $bins($key) $flop]] $at]
      lappend tour $flop
      incr left -1
    }
    lassign $::location([lindex $tour end]) x y
  }
  return $tour
}

# The tour starts at the first scan input pad and runs on from the last flop
# of each branch into the next
set start_pad [input_pad ${scan_input_port}\[0\]]
set box [$start_pad getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set order {}
foreach branch $branch_names {
  if {[llength $branch_flops($branch)] == 0} {
    continue
  }
  lappend order {*}[nearest_tour $branch_flops($branch) $x $y]
  lassign $location([lindex $order end]) x y
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

# A cut never falls between the stages of a synchronizer or ahead of one, so
# no chain ends on a first stage and none takes a pad's scan data
set total [llength $order]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set remaining [expr {$scan_chain_count - $chain}]
  set last [expr {$first + ($total - $first + $remaining - 1) / $remaining - 1}]
  if {$chain == $scan_chain_count - 1} {
    set last [expr {$total - 1}]
  }
  while {[info exists sync_second([lindex $order $last])] ||
         [info exists sync_second([lindex $order [expr {$last + 1}]])]} {
    incr last
  }
  lappend chains [lrange $order $first $last]
  set first [expr {$last + 1}]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup_cell [$db findMaster $scan_lockup_master]
set tie_cell    [$db findMaster $scan_tie_master]

# The scan output muxes take a tie in the RTL. A tie cell left with no load
# is removed.
proc drop_idle_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return 0
  }
  set tie [[lindex $iterms 0] getInst]
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    return 0
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  return 1
}

set lockups    0
set ties_freed 0
set chain_file [open $build_dir/$scan_chain_file w]
puts $chain_file "# chain  flops  lockups  scan_in  scan_out"
set listing {}

set gate_cell [$db findMaster $scan_input_gate]
set test_net  [pad_output_net $scan_test_port]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members  [lindex $chains $chain]
  set previous "NULL"
  set chain_lockups 0
  set position 0

  # Scan input gate, placed on the chain's first flop for the detailed
  # placer to legalize
  set gate     [odb::dbInst_create $block $gate_cell scan_in_gate_$chain]
  set scan_net [odb::dbNet_create $block scan_in_$chain]
  [$gate findITerm A] connect [pad_output_net ${scan_input_port}\[$chain\]]
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $scan_net
  lassign [[lindex $members 0] getLocation] place_x place_y
  $gate setLocation $place_x $place_y
  $gate setPlacementStatus PLACED

  foreach flop $members {
    # Lockup latch where the chain changes clock branch, clocked by the
    # launching flop and placed on it for the detailed placer to legalize
    if {$previous ne "NULL" && $branch_of($previous) ne $branch_of($flop)} {
      set name  scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $block $lockup_cell $name]
      set tie   [odb::dbInst_create $block $tie_cell ${name}_tie]
      set high  [odb::dbNet_create $block ${name}_high]
      set out   [odb::dbNet_create $block ${name}_q]
      [$tie findITerm $scan_tie_pin] connect $high
      [$latch findITerm $scan_lockup_reset] connect $high
      [$latch findITerm D] connect $scan_net
      [$latch findITerm $scan_lockup_clock] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $out
      lassign [$previous getLocation] place_x place_y
      foreach cell [list $latch $tie] {
        $cell setLocation $place_x $place_y
        $cell setPlacementStatus PLACED
      }
      lappend listing "$chain $position $branch_of($previous) lockup $name"
      set scan_net $out
      incr chain_lockups
    }

    move_pin $flop $scan_data_pin $scan_net
    lappend listing "$chain $position $branch_of($flop) flop [plain_name $flop]"
    set scan_net [[$flop findITerm Q] getNet]
    set previous $flop
    incr position
  }

  set mux [find_cell [format $scan_output_mux $chain]]
  set tie_net [[$mux findITerm $scan_output_pin] getNet]
  move_pin $mux $scan_output_pin $scan_net
  if {$tie_net ne "NULL"} {
    incr ties_freed [drop_idle_tie $tie_net]
  }

  incr lockups $chain_lockups
  puts $chain_file [format "chain %d %d %d %s %s" $chain $position $chain_lockups \
                      ${scan_input_port}\[$chain\] ${scan_output_port}\[$chain\]]
  puts "scan: chain $chain [format %5d $position] flops, $chain_lockups lockup latches,\
        [plain_name [lindex $members 0]] to [plain_name [lindex $members end]]"
}

puts $chain_file "# chain  position  branch  kind  cell"
puts $chain_file [join $listing \n]
close $chain_file
puts "scan: $total flops in $scan_chain_count chains, $lockups lockup latches, $ties_freed idle tie cells removed"

# ----------------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------------

# Global placement buffers the tie nets of the scan output muxes like any
# other net, so the muxes' moved inputs can leave a buffer or inverter that
# drives nothing (one inverter stayed in the third layout and left its net
# out of the hand-off SPEF). Such cells are removed, those that fed only
# them as well.
proc unloaded_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set outputs 0
    set loaded  0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend cells $inst
    }
  }
  return $cells
}

set unloaded_removed 0
for {set cells [unloaded_cells]} {[llength $cells] > 0} {set cells [unloaded_cells]} {
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr unloaded_removed
  }
}
puts "scan: $unloaded_removed cells without a load removed"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

set enable_root [pad_output_net $scan_enable_port]

# A net belongs to the scan enable tree if buffers lead it back to the pad
proc on_enable_tree {net} {
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    if {$net eq $::enable_root} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set gates 0
set gates_connected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_plain_gates} {
    error "scan: clock gate [plain_name $inst] has no test enable"
  }
  if {![dict exists $gate_test_pin $master]} {
    continue
  }
  incr gates
  set pin [dict get $gate_test_pin $master]
  if {![on_enable_tree [[$inst findITerm $pin] getNet]]} {
    move_pin $inst $pin $enable_root
    incr gates_connected
  }
}
puts "scan: $gates clock gates, $gates_connected test enables moved onto $scan_enable_port"

# ----------------------------------------------------------------------------
# Repair of the new scan nets
# ----------------------------------------------------------------------------

# The pads' scan data and the chain ends cross the core, and every flop's
# scan enable must stay behind the buffer tree that global placement built
global_connect
estimate_parasitics -placement
repair_design

proc enable_tree {net depth} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set ::tree_fanout [expr {max($::tree_fanout, $loads)}]
  set ::tree_depth  [expr {max($::tree_depth, $depth)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set outputs {}
    foreach cell_iterm [$cell getITerms] {
      if {[$cell_iterm isOutputSignal] && [$cell_iterm getNet] ne "NULL"} {
        lappend outputs [$cell_iterm getNet]
      }
    }
    if {[llength [signal_inputs $cell]] == 1 && [llength $outputs] == 1} {
      incr ::tree_buffers
      enable_tree [lindex $outputs 0] [expr {$depth + 1}]
    } else {
      incr ::tree_sinks
    }
  }
}

set tree_buffers 0
set tree_sinks   0
set tree_fanout  0
set tree_depth   0
enable_tree [pad_output_net $scan_enable_port] 0
puts "scan: $scan_enable_port tree of $tree_buffers buffers in $tree_depth levels to $tree_sinks pins, fanout at most $tree_fanout"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_scan_stitch

save_stage 6_scan_stitch
