# ============================================================================
# eco_clock.tcl    Leaf clock, reset and scan enable buffers of new flops
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_2_place
source $build_dir/eco_cone.tcl
set block [ord::get_db_block]
set nets [read_eco_nets $build_dir/eco_nets.txt]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The repair of the base built the reset and scan-enable trees from buffers
# and inverter pairs, so those trees are followed through inverters too
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc in_sram_branch {net} {
  foreach pattern $::eco_sram_branch {
    if {[string match $pattern [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Root of a tree: up from a net through buffers, and inverters where
# through_inverters is set
proc tree_root {net through_inverters} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {!([is_buffer $inst] || ($through_inverters && [is_inverter $inst]))} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets of a tree, down from its root, each with the number of inverters
# above it modulo 2, without the SRAM branch
proc tree_nets {root through_inverters} {
  set nets [list $root 0]
  for {set i 0} {$i < [llength $nets]} {incr i 2} {
    set parity [lindex $nets [expr {$i + 1}]]
    foreach iterm [net_sinks [lindex $nets $i]] {
      set inst [$iterm getInst]
      set inverts [expr {$through_inverters && [is_inverter $inst]}]
      if {[is_buffer $inst] || $inverts} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL" && ![in_sram_branch $out]} {
          lappend nets $out [expr {($parity + $inverts) % 2}]
        }
      }
    }
  }
  return $nets
}

# Nets of a tree of the same sense as the net given
proc same_sense_nets {net through_inverters} {
  set all [tree_nets [tree_root $net $through_inverters] $through_inverters]
  set sense [lindex $all [expr {[lsearch -exact $all $net] + 1}]]
  set nets {}
  foreach {candidate parity} $all {
    if {$parity == $sense} {
      lappend nets $candidate
    }
  }
  return $nets
}

proc drives_registers {net} {
  foreach iterm [net_sinks $net] {
    if {[[$iterm getInst] findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Free net of a tree nearest to a point. For a clock, only a net whose
# every load is a buffer that drives registers, so that a new leaf sits as
# deep in the tree as the others. For reset and scan enable, only a net
# driven by a buffer, with room for one more load under a lower bound, that
# has taken no new buffer yet.
set used_nets {}
proc nearest_free_net {candidates point leaves_below} {
  set best "NULL"
  set best_distance 0
  foreach net $candidates {
    set sinks [net_sinks $net]
    if {[llength $sinks] >= $::eco_max_fanout || [llength $sinks] == 0} {
      continue
    }
    if {!$leaves_below} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [lsearch -exact $::eco_tree_drivers [[[$driver getInst] getMaster] getName]] < 0
          || [llength $sinks] >= $::eco_tree_max_sinks || [dict exists $::used_nets [$net getName]]} {
        continue
      }
    }
    if {$leaves_below} {
      set leaf_parent 1
      foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![is_buffer $inst] || ![drives_registers [[output_iterm $inst] getNet]]} {
          set leaf_parent 0
          break
        }
      }
      if {!$leaf_parent} {
        continue
      }
    }
    set driver [net_driver $net]
    set here [inst_center [$driver getInst]]
    set gap [distance $here $point]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco_clock: no net with a free fanout slot"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups of new flops
# ----------------------------------------------------------------------------

# Flops in order of position along x, then in groups of at most eight
set flops {}
foreach entry $eco_added_registers {
  set flop [find_cell [lindex $entry 0]]
  lappend flops [list [lindex [inst_center $flop] 0] $flop]
}
set flops [lsort -integer -index 0 $flops]
set groups {}
for {set i 0} {$i < [llength $flops]} {incr i $eco_group_size} {
  set group {}
  foreach pair [lrange $flops $i [expr {$i + $eco_group_size - 1}]] {
    lappend group [lindex $pair 1]
  }
  lappend groups $group
}

# The new flops' neighbour in the register unit gives the trees to hang on
set sibling [find_cell {u_core/u_regs/reg_cfar_k[0]$_DFFE_PN0P_}]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set spots {}
set index 0
foreach group $groups {
  set points {}
  foreach flop $group {
    lappend points [inst_center $flop]
  }
  set centre [centroid $points]

  foreach pin [concat CLK $eco_tree_pins] {
    set sibling_net [[$sibling findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      set parent [nearest_free_net [same_sense_nets $sibling_net 0] $centre 1]
      set master $eco_leaf_buffer
    } else {
      set parent [nearest_free_net [same_sense_nets $sibling_net 1] $centre 0]
      dict set used_nets [$parent getName] 1
      set master $eco_tree_buffer
    }
    set name "${eco_prefix}[string tolower $pin]_buffer_$index"
    set buffer [odb::dbInst_create $block [find_master $master] $name]
    set net [odb::dbNet_create $block "${eco_prefix}[string tolower $pin]_$index"]
    if {$pin eq "CLK"} {
      $net setSigType CLOCK
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach flop $group {
      [$flop findITerm $pin] connect $net
    }
    dict set nets [$parent getName] touched
    dict set nets [$net getName] added
    lappend spots $buffer $centre
    puts "eco_clock: $name on [$parent getName] ([llength [net_sinks $parent]] sinks), drives [llength $group] flops"
  }
  incr index
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

set fills [place_new_cells $spots]
check_placement -verbose -report_file_name $build_dir/eco_3_clock.placement.rpt
puts "eco_clock: [expr {[llength $spots] / 2}] buffers placed, $fills fill cells removed"

write_eco_nets $build_dir/eco_nets.txt $nets
save_stage eco_3_clock
