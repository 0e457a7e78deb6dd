# ============================================================================
# pads.tcl    Pad ring, corners, I/O fillers and bond pads
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings pads

load_stage 1_floorplan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad ring supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ----------------------------------------------------------------------------
# Pad instances by port and by supply
# ----------------------------------------------------------------------------

# A signal pad is the pad cell on the port's net
proc signal_pad {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "pads: no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "pads: no pad cell on port $port_name"
}

# Supply pads by master, in name order
foreach {supply master_name} $supply_masters {
  set supply_pads($supply) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend supply_pads($supply) [$inst getName]
    }
  }
  set supply_pads($supply) [lsort -dictionary $supply_pads($supply)]
}

# A supply pad whose name ends in its side's letter (u_pad_vdd_n0 and the
# like) goes to that side where it can
proc side_pads {side names} {
  global supply_pads
  set letter [string index $side 0]
  set pads {}
  foreach name $names {
    if {[info exists supply_pads($name)]} {
      if {[llength $supply_pads($name)] == 0} {
        error "pads: more $name pads in the order than in the netlist"
      }
      set index [lsearch -regexp $supply_pads($name) "_${letter}\\d*(\\W|$)"]
      if {$index < 0} {
        set index 0
      }
      lappend pads [lindex $supply_pads($name) $index]
      set supply_pads($name) [lreplace $supply_pads($name) $index $index]
    } else {
      lappend pads [[signal_pad $name] getName]
    }
  }
  return $pads
}

set pad_rows [dict create \
  IO_WEST  [side_pads west  $pads_west] \
  IO_NORTH [side_pads north $pads_north] \
  IO_EAST  [side_pads east  $pads_east] \
  IO_SOUTH [side_pads south $pads_south]]

foreach supply [array names supply_pads] {
  if {[llength $supply_pads($supply)] > 0} {
    error "pads: $supply pads left out of the order: $supply_pads($supply)"
  }
}

# ----------------------------------------------------------------------------
# Pad rows, pads and corners
# ----------------------------------------------------------------------------

make_fake_io_site -name $pad_site        -width 1.0          -height $pad_height
make_fake_io_site -name $pad_corner_site -width $pad_height -height $pad_height

# Bond pads and the seal ring lie outside the pad rows
make_io_sites \
  -horizontal_site $pad_site \
  -vertical_site   $pad_site \
  -corner_site     $pad_corner_site \
  -offset          [expr {$bond_pad_size + $seal_ring_band}]

dict for {row pads} $pad_rows {
  place_pads -row $row {*}$pads
}

place_corners $pad_corner

# ----------------------------------------------------------------------------
# Supply pads keep apart from other pads
# ----------------------------------------------------------------------------

# Side of a pad cell from where it lies against the core
proc pad_side {inst} {
  lassign [core_box] x0 y0 x1 y1
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  if {$x < $x0} { return west }
  if {$x > $x1} { return east }
  if {$y < $y0} { return south }
  if {$y > $y1} { return north }
  return core
}

set unit [$block getDbUnitsPerMicron]
foreach side {west north east south} {
  set placed($side) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    set box  [$inst getBBox]
    set side [pad_side $inst]
    if {$side in {west east}} {
      lappend placed($side) [list [$box yMin] [$box yMax] [$inst getName] [$master getName]]
    } else {
      lappend placed($side) [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
    }
  }
}

set pad_count 0
foreach side {west north east south} {
  set placed($side) [lsort -integer -index 0 $placed($side)]
  incr pad_count [llength $placed($side)]
  for {set i 1} {$i < [llength $placed($side)]} {incr i} {
    lassign [lindex $placed($side) [expr {$i - 1}]] low_start low_end low_name low_master
    lassign [lindex $placed($side) $i] high_start high_end high_name high_master
    set gap [expr {($high_start - $low_end) / double($unit)}]
    if {$gap < $supply_pad_gap && [regexp {Pad(IO)?V(dd|ss)$} "$low_master $high_master"]} {
      error [format "pads: %s and %s are %.2f um apart" $low_name $high_name $gap]
    }
  }
  puts "pads: $side side holds [llength $placed($side)] pads"
}
if {$pad_count != 73} {
  error "pads: $pad_count pads placed, 73 expected"
}

# ----------------------------------------------------------------------------
# Fillers, abutment and bond pads
# ----------------------------------------------------------------------------

foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  place_io_fill -row $row {*}$pad_fillers
}

connect_by_abutment

place_bondpad -bond $bond_pad -offset $bond_pad_offset \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*" *]

remove_io_rows

save_stage 2_pads
