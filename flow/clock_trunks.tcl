# ============================================================================
# clock_trunks.tcl    Trunk rule from every clock pad
# ============================================================================

# Sourced by the tree stage. The walk passes tree buffers and the test
# clock muxes' clock inputs, and a net is trunk when all its loads are such.

proc is_trunk_load {iterm} {
  set inst [$iterm getInst]
  if {[is_tree_buffer $inst]} {
    return 1
  }
  return [expr {[lsearch -exact $::trunk_clock_muxes [string map {\\ {}} [$inst getName]]] >= 0
                && [[$iterm getMTerm] getName] in {A0 A1}}]
}

# With the walk through the clock gates, the clock check's own walk names
# the trunk nets
if {[info exists trunk_through_gates] && $trunk_through_gates} {
  set block [ord::get_db_block]
  source [file join [file dirname $flow_dir] signoff trunk_walk.tcl]
  dict for {net port} [trunk_owner $trunk_clock_ports] {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunk_count
  }
} else {
  set trunk_walk {}
  foreach port $trunk_clock_ports {
    lappend trunk_walk [pad_output_net $port]
  }
  set trunk_seen {}
  for {set i 0} {$i < [llength $trunk_walk]} {incr i} {
    set net [lindex $trunk_walk $i]
    if {[dict exists $trunk_seen [$net getName]]} {
      continue
    }
    dict set trunk_seen [$net getName] 1

    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![is_trunk_load $iterm]} {
        set trunk 0
        continue
      }
      set out [output_iterm [$iterm getInst]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend trunk_walk [$out getNet]
      }
    }
    if {$trunk} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunk_count
    }
  }
}

foreach port $trunk_clock_ports {
  set root [pad_output_net $port]
  set ndr [$root getNonDefaultRule]
  if {$ndr eq "NULL" || [$ndr getName] ne $trunk_rule} {
    error "cts: the net [$root getName] from the $port pad is no trunk net"
  }
}
