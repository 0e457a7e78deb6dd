# ============================================================================
# trunk_walk.tcl    Walk of the clock trunks from the clock pads
# ============================================================================

# Sourced by the clock check and by the metal revision's trunk stage, so
# that both find the same trunk nets. Either caller sets ::block to the
# design's block and ::clock_buffers to the tree's buffer masters (the tree
# stage's settings) first.

# The test clock multiplexers. The walk goes on through their clock inputs,
# so the link and ring trees are reached from their own pads through A0 and
# from clk through A1. Each net is named by the port that reaches it
# through the fewest test inputs, the first one listed where two tie.
set test_clock_muxes {u_core/u_clk_rst/u_lnk_mux/u_cell u_core/u_clk_rst/u_ring_mux/u_cell u_core/u_clk_rst/u_rpt_mux/u_cell}
set mux_clock_inputs {A0 A1}
set mux_test_input   A1
set trunk_muxes      {}

# Walk through the clock gates, off unless a level's own settings turn it
# on before this file is read. With it on, the walk passes a gate's clock
# input as it passes a buffer and also starts at each divider's output,
# and a net is trunk where a tree buffer is reached from it downward,
# whatever its other loads. The level's settings then name the gate
# masters with their clock input and each divider register with a label.
if {![info exists ::trunk_through_gates]} {
  set ::trunk_through_gates 0
}
set trunk_reach {}

# The net that an input pad drives into the core
proc pad_output_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set out [$inst findITerm p2c]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  error "no input pad on $port"
}

proc is_tree_buffer {inst} {
  return [expr {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0}]
}

proc is_mux_clock_input {iterm} {
  return [expr {[lsearch -exact $::trunk_muxes [[$iterm getInst] getName]] >= 0
                && [lsearch -exact $::mux_clock_inputs [[$iterm getMTerm] getName]] >= 0}]
}

proc is_gate_clock_input {iterm} {
  return [expr {$::trunk_through_gates
                && [lsearch -exact $::trunk_gate_masters [[[$iterm getInst] getMaster] getName]] >= 0
                && [[$iterm getMTerm] getName] eq $::trunk_gate_clock_input}]
}

# Whether a tree buffer is reached from the net through buffers, gates'
# clock inputs and the multiplexers' clock inputs
proc reaches_tree_buffer {net} {
  if {[dict exists $::trunk_reach $net]} {
    return [dict get $::trunk_reach $net]
  }
  dict set ::trunk_reach $net 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      dict set ::trunk_reach $net 1
      return 1
    }
    if {![is_gate_clock_input $iterm] && ![is_mux_clock_input $iterm]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_tree_buffer [$out getNet]]} {
        dict set ::trunk_reach $net 1
        return 1
      }
    }
  }
  return 0
}

# A trunk net feeds only tree buffers and the multiplexers' clock inputs;
# through the gates, it is any net that reaches a tree buffer
proc is_trunk_net {net} {
  if {$::trunk_through_gates} {
    return [reaches_tree_buffer $net]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]] && ![is_mux_clock_input $iterm]} {
      return 0
    }
  }
  return 1
}

# Nets from a pad's core side through tree buffers and the multiplexers,
# each with the count of test inputs on its way
proc trunk_walk {root} {
  set tests [dict create $root 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [is_gate_clock_input $iterm]} {
        set count [dict get $tests $net]
      } elseif {[is_mux_clock_input $iterm]} {
        set count [expr {[dict get $tests $net] + ([[$iterm getMTerm] getName] eq $::mux_test_input)}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        set next [$out getNet]
        if {![dict exists $tests $next] || $count < [dict get $tests $next]} {
          dict set tests $next $count
          lappend queue $next
        }
      }
    }
  }
  return $tests
}

# The test clock multiplexers of the block, found by name; a name read
# from DEF keeps the escape of its hierarchy dividers
proc find_trunk_muxes {} {
  set ::trunk_muxes {}
  foreach name $::test_clock_muxes {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {/ \\/} $name]]
    }
    if {$inst eq "NULL" || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      error "no test clock multiplexer $name"
    }
    lappend ::trunk_muxes [$inst getName]
  }
}

# The net that a divider register drives, found by the register's name
proc divider_output_net {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    error "no divider register $name"
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      return [$out getNet]
    }
  }
  error "divider register $name drives no net"
}

# Every trunk net reached from the given clock ports, and through the gates
# from the dividers too, each with the port or divider label that names
# it, as a dict of net to port
proc trunk_owner {ports} {
  find_trunk_muxes
  set ::trunk_reach {}
  set roots {}
  foreach port $ports {
    if {[$::block findBTerm $port] eq "NULL"} {
      error "no port $port"
    }
    lappend roots $port [pad_output_net $port] "the $port pad"
  }
  if {$::trunk_through_gates} {
    foreach {label name} $::trunk_dividers {
      lappend roots $label [divider_output_net $name] "the divider $name"
    }
  }
  set reach {}
  set labels {}
  foreach {port root origin} $roots {
    lappend labels $port
    set found 0
    dict for {net tests} [trunk_walk $root] {
      if {![is_trunk_net $net]} {
        continue
      }
      incr found
      if {![dict exists $reach $net] || $tests < [lindex [dict get $reach $net] 1]} {
        dict set reach $net [list $port $tests]
      }
    }
    if {$found == 0} {
      error "no trunk net from $origin"
    }
  }
  set owner {}
  foreach port $labels {
    dict for {net way} $reach {
      if {[lindex $way 0] eq $port} {
        dict set owner $net $port
      }
    }
  }
  return $owner
}
