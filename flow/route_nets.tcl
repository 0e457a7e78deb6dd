# ============================================================================
# route_nets.tcl    Listed nets routed again after the detailed route
# ============================================================================

# An ECO stage on the routed database. The cells that the settings list
# move along their rows by the given distance, with the fill cells placed
# again around them. Each net that the settings list, and each net of a
# moved cell, loses its wires and is routed again, by an incremental global
# route and a detailed route. No other cell may be added, removed, resized
# or moved.

source [file join [file dirname [info script]] common.tcl]
use_settings route

load_stage 11_route_detail
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "route_nets: no cell $name"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Moved cells
# ----------------------------------------------------------------------------

# Fill cells under a moved cell's new place are removed, and the sites
# that it leaves are filled again
proc remove_fill_under {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$other getMaster] getName]]} {
      continue
    }
    set fill [$other getBBox]
    if {[$fill xMin] < [$box xMax] && [$fill xMax] > [$box xMin] &&
        [$fill yMin] < [$box yMax] && [$fill yMax] > [$box yMin]} {
      odb::dbInst_destroy $other
    }
  }
}

set moved {}
if {[info exists route_move_cells] && [llength $route_move_cells]} {
  foreach {name distance} $route_move_cells {
    set inst [find_cell $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [microns_to_dbu $distance]}] $y
    remove_fill_under $inst
    lappend moved [$inst getName]
    puts [format "route_nets: %s moved by %.2f um" $name $distance]
  }
  check_placement -verbose -report_file $build_dir/11_route_nets.placement.rpt
  filler_placement $fill_cells
  global_connect
}

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set nets {}
foreach name $route_again_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_nets: no net $name"
  }
  lappend nets $net
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}

# The router's incremental mode routes again only nets with a pin
# connected anew
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
set names {}
foreach net $nets {
  lappend names [$net getName]
}
puts "route_nets: [llength $nets] nets routed again: $names"

detailed_route \
  -output_drc           $build_dir/11_route_nets.drc.rpt \
  -droute_end_iter      $detail_route_iterations \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -verbose              1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Fill cells are placed again, so they are left out of the comparison
proc logic_places {places} {
  return [dict filter $places script {name place} {expr {![string match sg13g2_fill_* [lindex $place 0]]}}]
}
set before [logic_places $before]
set after  [logic_places [cell_places]]
set changed {}
dict for {name place} $before {
  if {(![dict exists $after $name] || [dict get $after $name] ne $place) && [lsearch -exact $moved $name] < 0} {
    lappend changed $name
  }
}
if {[dict size $after] != [dict size $before] || [llength $changed]} {
  error "route_nets: cells changed: [lrange $changed 0 9]"
}
puts "route_nets: [dict size $after] cells besides fill, [llength $moved] moved as listed, no other added, removed, resized or moved"

foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "route_nets: [$net getName] is not routed"
  }
}
check_antennas -report_file $build_dir/11_route_nets.antenna.rpt
set violations 0
if {[file exists $build_dir/11_route_nets.drc.rpt]} {
  set file [open $build_dir/11_route_nets.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "11_route_nets: $violations router violations, [ant::antenna_violation_count] antenna violations"

save_stage 11_route_nets
