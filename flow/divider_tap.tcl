# ============================================================================
# divider_tap.tcl    Report clock divider on an early core clock tap
# ============================================================================

# Sourced by the tree stage. The report registers are clocked through the
# divider register and the test clock mux, so they trail the core registers
# by the divider's clock-to-output unless the divider takes its clock from
# higher up the core tree. The net that brings the report registers closest
# to the core registers that launch into them is chosen.

proc clock_arrival_of {pin_name clock} {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 6 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "divider_tap: no $clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival_of {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_of $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Divider, its sinks and the registers that launch into them
# ----------------------------------------------------------------------------

set divider [$block findInst $divider_register]
if {$divider eq "NULL"} {
  error "divider_tap: no $divider_register"
}
$divider swapMaster [$db findMaster $divider_master]

# The divider and its feedback inverter stand beside the test clock mux, so
# that its output edge into the mux is sharp. Its other loads, such as the
# next register of its scan chain, are fed through a buffer.
set mux [$block findInst $divider_mux]
lassign [$mux getLocation] mux_x mux_y
$divider setLocation $mux_x $mux_y
$divider setPlacementStatus PLACED
set output [[$divider findITerm Q] getNet]
set feedback [[$divider findITerm D] getNet]
foreach iterm [$feedback getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setLocation $mux_x $mux_y
    [$iterm getInst] setPlacementStatus PLACED
  }
}
set side_loads {}
foreach iterm [$output getITerms] {
  set inst [$iterm getInst]
  set inst_output [output_iterm $inst]
  if {![$iterm isInputSignal] || $inst eq $mux} {
    continue
  }
  if {$inst_output ne "NULL" && [$inst_output getNet] eq $feedback} {
    continue
  }
  lappend side_loads $iterm
}
if {[llength $side_loads]} {
  set side_buffer [odb::dbInst_create $block [$db findMaster $divider_side_buffer] divider_side_buffer]
  set side_net [odb::dbNet_create $block divider_side_net]
  [$side_buffer findITerm A] connect $output
  [$side_buffer findITerm X] connect $side_net
  foreach iterm $side_loads {
    $iterm disconnect
    $iterm connect $side_net
  }
  $side_buffer setLocation $mux_x $mux_y
  $side_buffer setPlacementStatus PLACED
}
puts "divider_tap: divider beside [$mux getName], [llength $side_loads] other loads through a buffer"

set divider_clock [$divider findITerm CLK]
set leaf_net [$divider_clock getNet]
lassign [iterm_location $divider_clock] divider_x divider_y

set report_pins {}
foreach pin [all_registers -clock rpt_div -edge_triggered -clock_pins] {
  lappend report_pins [get_full_name $pin]
}
# Core registers whose data the report registers capture
set data_pins {}
foreach pin $report_pins {
  set data [get_pins -quiet [string range $pin 0 end-3]D]
  if {[llength $data]} {
    lappend data_pins $data
  }
}
set launch_pins {}
foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[string match */CLK $name] && ![catch {clock_arrival_of $name clk}]} {
    lappend launch_pins $name
  }
}
if {[llength $report_pins] == 0 || [llength $launch_pins] == 0} {
  error "divider_tap: [llength $report_pins] report and [llength $launch_pins] launch registers"
}

# ----------------------------------------------------------------------------
# Candidate taps
# ----------------------------------------------------------------------------

# Nets of the core tree whose driver lies near the divider, nearest first
set candidates {}
# The root net is left out: a load on the pad's own net slows the whole
# tree. So is a net that has no free slot under the fanout limit.
foreach net [tree_nets $core_root] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $net eq $leaf_net || $net eq $core_root} {
    continue
  }
  if {[llength [$net getITerms]] - 1 >= $clock_cluster_size} {
    continue
  }
  lassign [iterm_location $driver] x y
  set distance [expr {(abs($x - $divider_x) + abs($y - $divider_y)) / double($unit)}]
  if {$distance <= $divider_tap_radius} {
    lappend candidates [list $net $distance]
  }
}
set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$divider_tap_candidates - 1}]]
lappend candidates [list $leaf_net 0.0]

proc tap_offset {net} {
  $::divider_clock disconnect
  $::divider_clock connect $net
  estimate_parasitics -placement
  return [expr {[mean_arrival_of $::report_pins rpt_div] - [mean_arrival_of $::launch_pins clk]}]
}

set best_net    $leaf_net
set best_offset [tap_offset $leaf_net]
puts [format "divider_tap: leaf %s, report registers %.3f ns after their launch registers" \
        [$leaf_net getName] $best_offset]
foreach candidate $candidates {
  lassign $candidate net distance
  set offset [tap_offset $net]
  if {abs($offset - $divider_offset) < abs($best_offset - $divider_offset)} {
    set best_net    $net
    set best_offset $offset
  }
}
tap_offset $best_net
if {[llength [$leaf_net getITerms]] == 1} {
  puts "divider_tap: warning: [$leaf_net getName] drives nothing"
}
puts [format "divider_tap: %s on %s, report registers %.3f ns after their launch registers, %s" \
        $divider_register [$best_net getName] $best_offset $divider_master]
