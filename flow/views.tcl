# ============================================================================
# views.tcl    Abstract, netlists and clock note for integration
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place

set views_dir $::env(VIEWS_DIR)

load_stage 12_final
set block [ord::get_db_block]
set top   [$block getName]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Nothing is routed over a die, so each layer in use is blocked over the
# whole die. TopMetal2 is blocked over the extent of its shapes, which takes
# in the bond pads, so the pins serve for bonding but not for a router.
set lef $views_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# The keep-out lies inside those blockages, so it is added as a rectangle
# of its own on every layer from Metal1 to TopMetal2, where a reader of the
# abstract can find it
set file [open $lef]
set text [read $file]
close $file

set keepout [format "%.3f %.3f %.3f %.3f" {*}[keepout_box]]
set layers  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set marked  {}
set lines   {}
set in_obs  0
foreach line [split $text "\n"] {
  lappend lines $line
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [string trim $line] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $layers} {
    lappend lines "     RECT  $keepout ;"
    lappend marked $layer
  }
}
if {[lsort $marked] ne [lsort $layers]} {
  error "views: the abstract's blockages hold $marked, not every layer of $layers"
}
set file [open $lef w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "views: abstract with the keep-out ($keepout um) blocked on $marked"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells without logic are left out: fill and decap cells, I/O fillers,
# corners and bond pads. A bond pad only joins its port's net, so a cell of
# these kinds on any other signal net is a fault here.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend removed [$master getName]
    }
  }
}

set removed_count 0
set removed_used  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $removed} {
    continue
  }
  incr removed_count
  dict incr removed_used $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      error "views: [$inst getName] ($name) is on net [$net getName], which is no port"
    }
  }
}

write_verilog -remove_cells [dict keys $removed_used] $views_dir/$top.v
puts "views: netlist without $removed_count cells: $removed_used"

# The netlist with supply pins keeps every cell but the plain fill cells,
# which hold no device, so that it can stand against the GDS
set empty_fill_pattern sg13g2_fill_*
set empty_fill {}
set empty_count 0
foreach name [dict keys $removed_used] {
  if {[string match $empty_fill_pattern $name]} {
    lappend empty_fill $name
    incr empty_count [dict get $removed_used $name]
  }
}
write_verilog -include_pwr_gnd -remove_cells $empty_fill $views_dir/${top}_pg.v
puts "views: netlist with supply pins without $empty_count fill cells ($empty_fill)"

# ----------------------------------------------------------------------------
# Clocks of each mode
# ----------------------------------------------------------------------------

# The modes are set up as for the final stage, with the clocks propagated,
# and the note lists what each mode then holds
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

set file [open $views_dir/constraints/clocks.rst w]
puts $file "Clocks of each mode"
puts $file "==================="
puts $file ""
puts $file "The constraints create every clock as an ideal clock. The layout flow and"
puts $file "sign-off time the routed layout with set_propagated_clock \[all_clocks\] in"
puts $file "every mode, so a tool that times the routed netlist with these files must"
puts $file "propagate the clocks as well. The following table gives each clock as this"
puts $file "flow reads it. Periods are in ns."
puts $file ""

set rule "====== ========== ========== ======================================== ========= =========="
puts $file $rule
puts $file [format "%-6s %-10s %-10s %-40s %-9s %s" Mode Clock Period Source Generated Propagated]
puts $file $rule
foreach {mode sdc} $timing_modes {
  set_mode $mode
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set object [get_clocks $clock]
    puts $file [format "%-6s %-10s %-10.3f %-40s %-9s %s" $mode $clock [get_property $object period] \
                  [join [lmap source [get_property $object sources] {get_full_name $source}] " "] \
                  [expr {[get_property $object is_generated] ? "yes" : "no"}] \
                  [expr {[get_property $object is_propagated] ? "yes" : "no"}]]
  }
}
puts $file $rule
close $file
