# ============================================================================
# eco_common.tcl    Placement and net helpers of the ECO stages
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl

# Names without the escapes of the database, as the netlist spells them
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Flat names as the database keeps them from the netlist, with the
# hierarchy separator and bit brackets escaped
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Nets that the ECO touched or added, kept in a file from stage to stage so
# that routing knows them
proc read_eco_nets {file_name} {
  set nets {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set nets [lindex $line 1] [lindex $line 0]
    }
  }
  close $file
  return $nets
}

proc write_eco_nets {file_name nets} {
  set file [open $file_name w]
  foreach name [lsort [dict keys $nets]] {
    puts $file [list [dict get $nets $name] $name]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Legal places for new cells
# ----------------------------------------------------------------------------

# New cells start at their given spots. Fill cells under them give way, every
# start cell is locked, and the detailed placer moves only the new cells to
# the nearest free sites. Returns the fill cells removed.
proc place_new_cells {spots} {
  set block [ord::get_db_block]
  set margin [microns_to_dbu $::eco_fill_margin]

  foreach {inst spot} $spots {
    lassign $spot x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # Fill cells near the spots go; they come back in the fill stage
  set removed 0
  set boxes {}
  foreach {inst spot} $spots {
    lassign $spot x y
    lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }

  set new [dict create]
  foreach {inst spot} $spots {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $removed
}
