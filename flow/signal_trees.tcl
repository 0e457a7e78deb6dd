# ============================================================================
# signal_trees.tcl    Buffer trees for resets and scan enable
# ============================================================================

# Sourced by global placement before design repair, which would otherwise
# grow these nets into long chains of buffers as timing repair goes on

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Halves a list of {iterm x y} at the median of its wider extent until
# every group holds at most limit items
proc split_sinks {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]

  # Groups of whole clusters, so that no level has a half-empty buffer
  set clusters [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {$limit * ($clusters / 2)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

proc iterm_xy {iterm} {
  if {[$iterm getInst] eq "NULL"} {
    return {0 0}
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Tree of one net
# ----------------------------------------------------------------------------

proc build_signal_tree {net index} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set limit  $::signal_tree_fanout
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[iterm_xy $iterm]]
    }
  }

  set level   0
  set buffers 0
  while {[llength $sinks] > $limit} {
    set master [$db findMaster [expr {$level == 0 ? $::signal_tree_leaf_buffer : $::signal_tree_buffer}]]
    set next {}
    set group 0
    foreach cluster [split_sinks $sinks $limit] {
      # Buffer and net take names of their own: one name for both would
      # leave the net without parasitics in an extracted SPEF
      set name [format "%s%d_%d_%d" $::signal_tree_prefix $index $level $group]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr group
      incr buffers
    }
    set sinks $next
    incr level
  }
  return [list $level $buffers]
}

# ----------------------------------------------------------------------------
# Nets and the buffers that placement gave them
# ----------------------------------------------------------------------------

# Timing-driven placement has already buffered every net to the fanout
# limit. A net driven by anything but a buffer is a root, and the buffers
# below it are taken out again before its tree is built.
proc is_plain_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc buffers_below {net} {
  set buffers {}
  set pins 0
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] in $::signal_tree_pins} {
        incr pins
      }
    }
  }
  return [list $buffers $pins]
}

proc unbuffer {net buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    [$buffer findITerm A] disconnect
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Roots that reach at least signal_tree_min_sinks reset or scan enable
# pins, each with the buffers below it
proc signal_tree_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [is_plain_buffer $driver]} {
      continue
    }

    # A tie cell's net is left to the tie repair, which splits it among
    # tie cells of their own
    if {$driver ne "NULL" && [string match $::signal_tree_tie_cells [[$driver getMaster] getName]]} {
      continue
    }
    lassign [buffers_below $net] buffers pins
    if {$pins >= $::signal_tree_min_sinks} {
      lappend roots $net
    }
  }
  return $roots
}

# Held from the placer's own buffering, so that each net keeps one tree
# from its true root instead of chains of inverter pairs
proc hold_signal_nets {roots} {
  foreach net $roots {
    $net setDoNotTouch 1
  }
}

# Each tree is built from its root and then held from repair, which would
# otherwise string buffers and delay cells along it
proc build_signal_trees {roots} {
  set index 0
  foreach net $roots {
    $net setDoNotTouch 0
    lassign [buffers_below $net] buffers pins
    unbuffer $net $buffers
    set name  [$net getName]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    lassign [build_signal_tree $net $index] depth added
    puts [format "signal_trees: %-40s %5d sinks, %4d placement buffers out, depth %d, %4d buffers in" \
            $name $sinks [llength $buffers] $depth $added]
    $net setDoNotTouch 1
    incr index
  }
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::signal_tree_prefix}* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
      incr held
    }
  }
  puts "signal_trees: $held tree buffers and their nets held from repair"
}
