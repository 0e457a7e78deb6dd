# ============================================================================
# clock_paths.tcl    Clock nets above every clock sink
# ============================================================================

# A report session on a routed database, which saves nothing. From each
# clock pad's core side and the report divider's output, the clock network
# is walked down through tree buffers, clock gates and the test clock
# multiplexers (both inputs, so every mode's way). Each sink pin is written
# with the nearest gate above it and every clock net on its ways up.

source [file join [file dirname [info script]] eco_common.tcl]
use_settings cts
source $::env(METAL_SETTINGS)

read_db $::env(PATHS_DB)
set block [ord::get_db_block]
source [file join [file dirname $flow_dir] signoff trunk_walk.tcl]
find_trunk_muxes

set roots {}
foreach port $metal_trunk_ports {
  lappend roots [pad_output_net $port]
}
foreach {label name} $trunk_dividers {
  lappend roots [divider_output_net $name]
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

# Parents of each net, and the gate that drives each gate output net
set parents {}
set gate_of {}
set queue $roots
foreach root $roots {
  dict set parents $root {}
}
set sinks {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [net_sinks $net] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst] || [is_gate_clock_input $iterm] || [is_mux_clock_input $iterm]} {
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set next [$out getNet]
      if {[is_gate_clock_input $iterm]} {
        dict set gate_of $next [plain_name $inst]
      }
      if {![dict exists $parents $next]} {
        dict set parents $next [list $net]
        lappend queue $next
      } elseif {[lsearch -exact [dict get $parents $next] $net] < 0} {
        dict lappend parents $next $net
      }
    } elseif {[lsearch -exact $register_clock_pins [[$iterm getMTerm] getName]] >= 0
              || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      lappend sinks [list $iterm $net]
    }
  }
}

# Every net above a net, itself included, and the nearest gate on the way
proc ancestry {net} {
  if {[dict exists $::ancestry $net]} {
    return [dict get $::ancestry $net]
  }
  set nets [list [plain_name $net]]
  set gate [expr {[dict exists $::gate_of $net] ? [dict get $::gate_of $net] : "-"}]
  foreach parent [dict get $::parents $net] {
    lassign [ancestry $parent] above above_gate
    foreach name $above {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
    if {$gate eq "-"} {
      set gate $above_gate
    }
  }
  dict set ::ancestry $net [list $nets $gate]
  return [list $nets $gate]
}
set ancestry {}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $::env(PATHS_OUT) w]
puts $file [join {pin net gate nets} \t]
set gated 0
foreach item $sinks {
  lassign $item iterm net
  lassign [ancestry $net] nets gate
  if {$gate ne "-"} {
    incr gated
  }
  puts $file [join [list "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" [plain_name $net] $gate $nets] \t]
}
close $file
puts "clock_paths: [llength $sinks] clock sinks below [dict size $parents] clock nets, $gated of them below [llength [lsort -unique [dict values $gate_of]]] clock gates"
