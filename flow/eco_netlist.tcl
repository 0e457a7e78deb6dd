# ============================================================================
# eco_netlist.tcl    Changed cones copied into the routed database
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_START)
source $build_dir/eco_cone.tcl

set block [ord::get_db_block]

# Existing nets whose pins change, so that their wires must be routed
# again, and the nets that the copy adds
set touched {}
set added_nets {}
proc touch {net} {
  if {![string match "$::eco_prefix*" [$net getName]]} {
    dict set ::touched [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Nets of the copy
# ----------------------------------------------------------------------------

# A net of the base whose sinks and new loads together would pass the
# fanout limit feeds the new loads through a tap buffer of its own, so
# that it gains one load and its own sinks stay where they are
set leaf_uses {}
foreach entry $eco_gates {
  foreach connection [lindex $entry 2] {
    lassign [lindex $connection 1] kind name pin
    if {$kind eq "pin"} {
      dict incr leaf_uses "$name/$pin"
    }
  }
}
foreach entry [concat $eco_added_registers $eco_changed_registers] {
  lassign [lindex $entry end] kind name pin
  if {$kind eq "pin"} {
    dict incr leaf_uses "$name/$pin"
  }
}

set taps {}
proc tap_net {net leaf} {
  if {[dict exists $::taps [$net getName]]} {
    return [dict get $::taps [$net getName]]
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks + [dict get $::leaf_uses $leaf] <= $::eco_max_fanout} {
    dict set ::taps [$net getName] $net
    return $net
  }
  set index $::tap_buffers
  set buffer [odb::dbInst_create $::block [find_master $::eco_tap_buffer] "${::eco_prefix}tap_$index"]
  set tap [odb::dbNet_create $::block "${::eco_prefix}tap_${index}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  dict set ::added_nets [$tap getName] 1
  dict set ::taps [$net getName] $tap
  incr ::tap_buffers
  return $tap
}
set tap_buffers 0

# A cone net is new; a leaf is the output of a register or another cell of
# the database, found by the instance name that the new netlist shares
set tie_nets {}
proc cone_net {spec} {
  lassign $spec kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::added_nets $name 1
      }
      return $net
    }
    pin {
      set iterm [[find_cell $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "$::eco_prefix[regsub -all {\W} $name _]_[string tolower $pin]"]
        dict set ::added_nets [$net getName] 1
        $iterm connect $net
      }
      if {[dict exists $::added_nets [$net getName]]} {
        return $net
      }
      touch $net
      return [tap_net $net "$name/$pin"]
    }
    const {
      if {![dict exists $::tie_nets $name]} {
        set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $::block [find_master $master] "${::eco_prefix}tie$name"]
        set net [odb::dbNet_create $::block "${::eco_prefix}tie${name}_net"]
        dict set ::added_nets [$net getName] 1
        [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
        dict set ::tie_nets $name $net
      }
      return [dict get $::tie_nets $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      touch [$bterm getNet]
      return [$bterm getNet]
    }
  }
  error "eco: unknown net kind $kind"
}

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# The changed registers let go of their D nets; the gates behind them that
# are left without a load are removed below
set old_nets {}
foreach entry $eco_changed_registers {
  lassign $entry name spec
  set iterm [[find_cell $name] findITerm D]
  lappend old_nets [[$iterm getNet] getName]
  touch [$iterm getNet]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# New flops and gates
# ----------------------------------------------------------------------------

# New flops are scan flops from the start, as the swap makes every flop of
# the base; their clock, reset, scan pins and places come in later stages
set scan_master [find_master $eco_scan_master]
set added_flops {}
foreach entry $eco_added_registers {
  lassign $entry name master spec
  if {[$block findInst $name] ne "NULL"} {
    error "eco: register $name is already in the database"
  }
  set flop [odb::dbInst_create $block $scan_master [db_name $name]]
  lappend added_flops $flop
  set q_name [db_name [regsub {\$_DFF\w*$} $name {}]]
  set q_net [$block findNet $q_name]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block $q_name]
    dict set added_nets [$q_net getName] 1
  }
  [$flop findITerm Q] connect $q_net
}

set added_gates {}
foreach entry $eco_gates {
  lassign $entry name master connections
  set gate [odb::dbInst_create $block [find_master $master] $name]
  if {$gate eq "NULL"} {
    error "eco: cell $name could not be made"
  }
  lappend added_gates $gate
}

# Gates connected once every output net exists, since leaves may be the
# outputs of new flops
foreach entry $eco_gates {
  lassign $entry name master connections
  set gate [find_cell $name]
  foreach connection $connections {
    lassign $connection pin spec
    [$gate findITerm $pin] connect [cone_net $spec]
  }
}

foreach entry $eco_added_registers {
  lassign $entry name master spec
  [[find_cell $name] findITerm D] connect [cone_net $spec]
}

foreach entry $eco_changed_registers {
  lassign $entry name spec
  [[find_cell $name] findITerm D] connect [cone_net $spec]
}

# ----------------------------------------------------------------------------
# Gates left without a load
# ----------------------------------------------------------------------------

# Registers, macros, pads, clock gates and the clock tree stay. A net whose
# only pins left are antenna diodes counts as unloaded, and its diodes go.
proc removable {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$master getName]
  foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_*lgcp* sg13g2_dll* sg13g2_dlh* sg13g2_fill* sg13g2_decap*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [find_master $::antenna_diode]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

set antenna_diode sg13g2_antennanp

set removed_cells 0
set removed_names {}
set removed_diodes 0
set removed_nets 0
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] eq $antenna_diode} {
      lappend removed_names [plain_name $inst]
      odb::dbInst_destroy $inst
      incr removed_diodes
    }
  }
  if {$driver eq "NULL" || ![removable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      lappend queue [$input getName]
      touch $input
    }
  }
  lappend removed_names [plain_name $driver]
  odb::dbInst_destroy $driver
  incr removed_cells
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# Touched nets that lost every pin on the way
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Wires of every touched net go, so that routing joins the new pins
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set eco_nets {}
foreach name [dict keys $touched] {
  dict set eco_nets $name touched
}
foreach name [dict keys $added_nets] {
  dict set eco_nets $name added
}
write_eco_nets $build_dir/eco_nets.txt $eco_nets

set file [open $build_dir/eco_removed.txt w]
puts $file [join [lsort $removed_names] \n]
close $file
puts "eco_netlist: [llength $added_flops] flops and [llength $added_gates] gates added, [llength $eco_changed_registers] registers take new cones"
puts "eco_netlist: $removed_cells cells and $removed_diodes antenna diodes removed without a load, $removed_nets nets removed"
puts "eco_netlist: [dict size $touched] existing nets touched, $tap_buffers of them through a tap buffer"

save_stage eco_1_netlist
