# ============================================================================
# pads_list.tcl    Pad list with die and bond pad coordinates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings pads

load_stage 12_final

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Port pins by position
# ----------------------------------------------------------------------------

# Every port pin lies on a bond pad, so a pad's port is found by the centre
# of its bond pad
set pin_ports [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    dict set pin_ports "[expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]" $bterm
  }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set supply_ports [dict create]
foreach {supply master_name} $supply_masters {
  dict set supply_ports $master_name $supply
}

# A supply is the core's where a standard cell or a macro is on it, else
# the pad ring's
proc supply_type {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isCore] || [$master isBlock]} {
      return "core supply"
    }
  }
  return "pad ring supply"
}
set supply_types [dict create]

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set name [$inst getName]

  set bond [$block findInst "IO_BOND_$name"]
  if {$bond eq "NULL"} {
    error "pads_list: no bond pad for $name"
  }
  set bond_box [$bond getBBox]
  set key "[expr {[$bond_box xMin] + [$bond_box xMax]}] [expr {[$bond_box yMin] + [$bond_box yMax]}]"
  if {![dict exists $pin_ports $key]} {
    error "pads_list: no port pin on the bond pad of $name"
  }
  set bterm [dict get $pin_ports $key]
  set port  [$bterm getName]

  # A signal pad's pad pin must be on its port's net, and a supply pad must
  # be of its supply's kind
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {![dict exists $supply_types $port]} {
      dict set supply_types $port [supply_type [$bterm getNet]]
    }
    set kind [dict get $supply_types $port]
    if {![dict exists $supply_ports [$master getName]] || [dict get $supply_ports [$master getName]] ne $port} {
      error "pads_list: $name ([$master getName]) lies under the $port pin"
    }
  } else {
    set kind signal
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] ne [$bterm getNet]} {
      error "pads_list: the pad pin of $name is not on port $port"
    }
  }

  # Side of the die edge nearest to the pad cell
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edges [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]

  # West and east run from south to north, north and south from west to east
  set along [expr {$side in {west east} ? $y : $x}]
  set order [lsearch {west north east south} $side]

  # Flat names hold an escaped divider, which the list leaves out
  lappend rows [list $order $along [string map {\\/ /} $name] [$master getName] $port $kind $side \
                  [expr {$x / $unit}] [expr {$y / $unit}] [$inst getOrient] \
                  [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $unit}] \
                  [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $unit}]]
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Order counts from 1 on each side, in the direction given above
set file [open $::env(PADS_LIST) w]
puts $file "side,order,pad,cell,net,type,bond_x_um,bond_y_um,x_um,y_um,orient"
set counts [dict create]
foreach row $rows {
  lassign $row order along name master port kind side x y orient bond_x bond_y
  dict incr counts "$side $kind"
  dict incr counts $side
  puts $file [format "%s,%d,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s" \
                $side [dict get $counts $side] $name $master $port $kind $bond_x $bond_y $x $y $orient]
}
close $file

puts "pads_list: [llength $rows] pads"
foreach side {west north east south} {
  set line "pads_list: $side"
  foreach kind {signal "core supply" "pad ring supply"} {
    append line [format " %d %s," [expr {[dict exists $counts "$side $kind"] ? [dict get $counts "$side $kind"] : 0}] $kind]
  }
  puts [string trimright $line ","]
}
