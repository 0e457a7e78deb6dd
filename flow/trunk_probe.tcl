# ============================================================================
# trunk_probe.tcl    Trunk nets below the clock gates of a release
# ============================================================================

# Reads a copy of a release's final database and walks the clock trunks
# with the walk through the clock gates turned on by the given settings.
# Writes every trunk net with its rule, driver, loads and routed length,
# and fails where a clock gate of the RTL has its output net or the net at
# its clock input outside the trunk nets, since that is a fault of the walk.

source [file join [file dirname [info script]] eco_common.tcl]
use_settings cts
source $::env(PROBE_SETTINGS)
if {!$trunk_through_gates} {
  error "trunk_probe: the settings leave the walk through the gates off"
}

set release $::env(PROBE_RELEASE)
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname $flow_dir] signoff trunk_walk.tcl]

# A bad case: a walk that passes the gates but still counts a net only
# where every load is a tree buffer or a multiplexer's clock input
if {[info exists ::env(PROBE_CASE_ALL_LOADS)] && $::env(PROBE_CASE_ALL_LOADS) eq "1"} {
  proc is_trunk_net {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]] && ![is_mux_clock_input $iterm]} {
        return 0
      }
    }
    return 1
  }
}

set owner [trunk_owner $metal_trunk_ports]
set labels [concat $metal_trunk_ports [dict keys $trunk_dividers]]

# ----------------------------------------------------------------------------
# Kinds of driver and load
# ----------------------------------------------------------------------------

set divider_cells {}
foreach {label name} $trunk_dividers {
  lappend divider_cells [string map {\\ {}} $name]
}

proc cell_kind {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[is_tree_buffer $inst]} {
    return buffer
  } elseif {[lsearch -exact $::trunk_gate_masters [$master getName]] >= 0} {
    return gate
  } elseif {[lsearch -exact $::trunk_muxes [$inst getName]] >= 0} {
    return mux
  } elseif {[lsearch -exact $::divider_cells [plain_name $inst]] >= 0} {
    return divider
  } elseif {[$master isPad]} {
    return pad
  } elseif {[$master isBlock]} {
    return macro
  } elseif {[lsearch -exact $::register_clock_pins [[$iterm getMTerm] getName]] >= 0} {
    return register
  }
  return other
}

set load_kinds {buffer gate mux register macro pad other}

# Routed length as the clock check measures it: each wire shape's run
# less its width
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {$length / $::unit}]
}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

set file [open $::env(PROBE_OUT) w]
puts $file [join [list release clock net rule driver driver_cell {*}$load_kinds length_um] \t]
set totals {}
foreach label $labels {
  dict set totals $label [list 0 0.0 0 0.0]
}
dict for {net label} $owner {
  set ndr   [$net getNonDefaultRule]
  set ruled [expr {$ndr ne "NULL" && [$ndr getName] eq $trunk_rule}]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "trunk_probe: [plain_name $net] has no driver"
  }
  set loads {}
  foreach kind $load_kinds {
    dict set loads $kind 0
  }
  foreach iterm [net_sinks $net] {
    set kind [cell_kind $iterm]
    if {$kind eq "divider"} {
      set kind [expr {[lsearch -exact $register_clock_pins [[$iterm getMTerm] getName]] >= 0 ? "register" : "other"}]
    }
    dict incr loads $kind
  }
  set length [routed_length $net]
  puts $file [join [list $release $label [plain_name $net] [expr {$ruled ? $trunk_rule : "default"}] \
                    [cell_kind $driver] [[[$driver getInst] getMaster] getName] {*}[dict values $loads] \
                    [format %.1f $length]] \t]
  lassign [dict get $totals $label] count total unruled unruled_length
  incr count
  set total [expr {$total + $length}]
  if {!$ruled} {
    incr unruled
    set unruled_length [expr {$unruled_length + $length}]
  }
  dict set totals $label [list $count $total $unruled $unruled_length]
}
close $file

foreach label $labels {
  lassign [dict get $totals $label] count total unruled unruled_length
  puts [format "trunk_probe: %s %-8s %4d trunk nets %9.1f um, %4d at the default width %9.1f um" \
          $release $label $count $total $unruled $unruled_length]
}

# ----------------------------------------------------------------------------
# Cross-check with the RTL's clock gates
# ----------------------------------------------------------------------------

# The RTL's elaboration names each gate cell with dots between levels, and
# the database with slashes, keeping the dot after a generate block
set file [open $::env(PROBE_RTL_GATES)]
set rtl_gates [lsort [string map {. /} [split [string trim [read $file]] \n]]]
close $file
if {[llength $rtl_gates] == 0} {
  error "trunk_probe: the RTL's elaboration lists no clock gate"
}

set gates {}
set faults {}
set with_registers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $trunk_gate_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set name [string map {. /} [plain_name $inst]]
  lappend gates $name
  set clock_net  [[$inst findITerm $trunk_gate_clock_input] getNet]
  set output_net [[output_iterm $inst] getNet]
  if {$output_net eq "NULL" || ![dict exists $owner $output_net]} {
    lappend faults "$name output"
  }
  if {$clock_net eq "NULL" || ![dict exists $owner $clock_net]} {
    lappend faults "$name clock input"
  } else {
    foreach iterm [net_sinks $clock_net] {
      if {[cell_kind $iterm] eq "register"} {
        incr with_registers
        break
      }
    }
  }
}
set gates [lsort $gates]
if {$gates ne $rtl_gates} {
  error "trunk_probe: $release has [llength $gates] clock gates, the RTL [llength $rtl_gates]"
}
if {[llength $faults]} {
  error "trunk_probe: $release, [llength $faults] gate nets outside the trunk nets: [lrange $faults 0 9]"
}
puts "trunk_probe: $release has the RTL's [llength $gates] clock gates, each with its output net and the net at its clock input among the trunk nets ($with_registers of those nets also clock registers)"
