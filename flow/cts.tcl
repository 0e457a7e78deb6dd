# ============================================================================
# cts.tcl    Clock trees, SRAM lead, trunk rule and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings cts

load_stage 7_place_detail
set ::clock_tree_built 0
source $flow_dir/scenes.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock arrival and the core clock's tree
# ----------------------------------------------------------------------------

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin_name {scene func_slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pad_output_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "cts: no input pad on $port"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_tree_buffer {inst} {
  return [expr {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0}]
}

# Nets of a tree from its root net down through buffers only, root first
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_cells [[$inst getMaster] getName]] >= 0} {
    lappend srams $inst
  }
}

foreach sram $srams {
  set clock_net [[$sram findITerm [lindex $sram_clock_pins 0]] getNet]
  foreach pin $sram_clock_pins {
    set iterm [$sram findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$sram getName] has its clock pins on two nets"
    }
    $iterm disconnect
  }
}
puts "cts: [llength $srams] SRAMs kept off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Non-default rules are given below, to the trunk alone, because repair
# after a tree built with its own rules can stop on them
clock_tree_synthesis \
  -buf_list             $clock_buffers \
  -root_buf             $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -max_skew             $clock_max_skew \
  -apply_ndr            none

# ----------------------------------------------------------------------------
# SRAMs hung on the tree ahead of their registers
# ----------------------------------------------------------------------------

# The registers' tree reaches the top of the core only after most of its
# levels, so no net of it near the upper macros is early enough. The SRAMs
# get a branch of their own from the root net instead, built as a tree of
# its own, and each macro is then delayed to its lead by buffers at its
# clock pins.
set ::clock_tree_built 1
propagate_clocks

set core_root   [pad_output_net clk]
set root_master [$db findMaster $clock_root_buffer]
set branch_buffer [odb::dbInst_create $block $root_master sram_clkroot]
set branch_net [odb::dbNet_create $block sram_clk]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $core_root
[$branch_buffer findITerm X] connect $branch_net
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
    lassign [[$iterm getInst] getLocation] x y
  }
}
$branch_buffer setLocation $x $y
$branch_buffer setPlacementStatus PLACED
foreach sram $srams {
  [$sram findITerm [lindex $sram_clock_pins 0]] connect $branch_net
}
detailed_placement -max_displacement $detail_max_displacement

clock_tree_synthesis \
  -clk_nets                     sram_clk \
  -buf_list                     $sram_branch_buffer \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $sram_cluster_size \
  -sink_clustering_max_diameter $sram_cluster_diameter \
  -max_skew                     $clock_max_skew \
  -apply_ndr                    none

# Both clock pins of a macro lie side by side and share its leaf net
foreach sram $srams {
  set leaf [[$sram findITerm [lindex $sram_clock_pins 0]] getNet]
  foreach pin [lrange $sram_clock_pins 1 end] {
    [$sram findITerm $pin] connect $leaf
  }
}
propagate_clocks
estimate_parasitics -placement

# Registers that capture a macro's read data stand for the registers
# around it
proc capture_registers {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [$inst findITerm CLK] ne "NULL"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return [lsort -unique $pins]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach sram $srams {
  set name [$sram getName]
  set registers [capture_registers $sram]
  if {[llength $registers] == 0} {
    error "cts: no capture registers for $name"
  }
  set register_arrival [mean_arrival $registers]
  set pin_names {}
  foreach pin $sram_clock_pins {
    lappend pin_names $name/$pin
  }

  set added 0
  while 1 {
    set arrival [clock_arrival [lindex $pin_names 0]]
    set lead [expr {$register_arrival - $arrival}]
    if {$lead <= $sram_lead + $sram_lead_tolerance} {
      break
    }
    if {$added == $sram_delay_buffers} {
      error [format "cts: %s lead %.3f ns after %d buffers" $name $lead $added]
    }
    insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins $pin_names] \
      -buffer_name sram_delay -net_name sram_delay
    incr added
    estimate_parasitics -placement
  }
  if {$lead < $sram_lead - $sram_lead_tolerance} {
    error [format "cts: %s lead %.3f ns, %.2f ns wanted" $name $lead $sram_lead]
  }
  puts [format "cts: %-40s lead %.3f ns (registers %.3f ns, macro %.3f ns, %d delay buffers)" $name \
          $lead $register_arrival $arrival $added]
}

# ----------------------------------------------------------------------------
# Forwarded report clock from the root of its tree
# ----------------------------------------------------------------------------

set pad_iterm "NULL"
foreach iterm [[[$block findBTerm $report_clock_port] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_iterm [[$iterm getInst] findITerm c2p]
  }
}
set root_net [[[$block findInst $report_clock_root] findITerm X] getNet]
if {$pad_iterm eq "NULL" || $root_net eq "NULL"} {
  error "cts: no pad or root for $report_clock_port"
}
set leaf_net [$pad_iterm getNet]
$pad_iterm disconnect
$pad_iterm connect $root_net
if {[llength [$leaf_net getITerms]] == 1} {
  # The leaf buffer drove only the pad
  set leaf_buffer [[net_driver $leaf_net] getInst]
  set upper_net [[$leaf_buffer findITerm A] getNet]
  odb::dbInst_destroy $leaf_buffer
  odb::dbNet_destroy $leaf_net
  if {[llength [$upper_net getITerms]] == 1} {
    puts "cts: warning: [$upper_net getName] drives nothing"
  }
}
puts "cts: $report_clock_port pad on [$root_net getName] ([llength [$root_net getITerms]] pins)"

if {[info exists divider_register] && $divider_register ne ""} {
  source $flow_dir/divider_tap.tcl
}

if {[info exists link_delay]} {
  source $flow_dir/link_delay.tcl
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $detail_max_displacement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

read_modes
propagate_clocks
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

create_ndr -name $trunk_rule -width "$trunk_layers *$trunk_factor" -spacing "$trunk_layers *$trunk_factor"

# A trunk net feeds only buffers of the tree, so the rule ends at the
# inputs of the last buffer level
set trunk_count 0
if {[info exists trunk_clock_ports]} {
  source $flow_dir/clock_trunks.tcl
} else {
  foreach net [tree_nets $core_root] {
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunk_count
    }
  }
}
puts "cts: $trunk_count trunk nets under $trunk_rule"

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

set sinks [clock_sinks clk]
set latest 0.0
set earliest 1e9
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 6 [get_pins $pin]]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set latest   [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
}
puts [format "cts: clk insertion delay %.3f to %.3f ns at the slow corner over %d registers, limit %.2f ns" \
        $earliest $latest [llength $sinks] $clock_insertion_max]
if {$latest > $clock_insertion_max} {
  error "cts: clk insertion delay over $clock_insertion_max ns"
}
report_clock_skew > $build_dir/8_cts.skew.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Extra hold margin into the SRAMs, as uncertainty on their clock pins in
# every mode
foreach {mode sdc} $timing_modes {
  set_mode $mode
  foreach sram $srams {
    foreach pin $sram_clock_pins {
      set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins [$sram getName]/$pin]
    }
  }
}
if {[info exists link_setup_uncertainty]} {
  source $flow_dir/link_margin.tcl
}
propagate_clocks

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose -report_file_name $build_dir/8_cts.placement.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes 8_cts

save_stage 8_cts
