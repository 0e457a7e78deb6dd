# ============================================================================
# eco_repair.tcl    Slew, fanout and hold repair of the new nets
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/scan.tcl

load_stage eco_4_scan
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set block [ord::get_db_block]
set nets [read_eco_nets $build_dir/eco_nets.txt]
if {[info exists ::env(ECO_REPAIR_TOUCHED)]} {
  set eco_repair_touched $::env(ECO_REPAIR_TOUCHED)
}

# ----------------------------------------------------------------------------
# Scope
# ----------------------------------------------------------------------------

# Only the nets that the ECO added may be buffered, and no cell of the base
# may be resized. Cells of the base are locked too, since the repair
# legalizes its buffers and would push their neighbours aside.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![string match "$eco_prefix*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
foreach net [$block getNets] {
  set kind [expr {[dict exists $nets [$net getName]] ? [dict get $nets [$net getName]] : "base"}]
  if {[$net getSigType] eq "SIGNAL" && $kind ne "added" && !($kind eq "touched" && $eco_repair_touched)} {
    $net setDoNotTouch 1
  }
}

# Flop pins on nets of the base, which the repair must leave there
set flop_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_enable_pin] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && !([dict exists $nets [$net getName]] && [dict get $nets [$net getName]] eq "added")} {
      lappend flop_pins $iterm [$net getName]
    }
  }
}

estimate_parasitics -placement
report_scenes eco_5_repair.first

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -hold -hold_margin $hold_margin

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Every pin of a base flop is on the net that it had
set moved_pins 0
foreach {iterm name} $flop_pins {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $name} {
    puts "eco_repair: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] moved from $name"
    incr moved_pins
  }
}
if {$moved_pins} {
  error "eco_repair: $moved_pins pins of base flops moved to other nets"
}

# ----------------------------------------------------------------------------
# New buffers
# ----------------------------------------------------------------------------

# Cells and nets of the repair take the ECO's prefix, and are placed
# legally like the other new cells
set spots {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  $inst rename "$eco_prefix[$inst getName]"
  lappend spots $inst [inst_center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      continue
    }
    if {![string match "$eco_prefix*" [$net getName]]} {
      $net rename "$eco_prefix[$net getName]"
    }
    dict set nets [$net getName] added
  }
}

set fills [place_new_cells $spots]
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $build_dir/eco_5_repair.placement.rpt

estimate_parasitics -placement
report_scenes eco_5_repair
puts "eco_repair: [expr {[llength $spots] / 2}] buffers added, $fills fill cells removed"

write_eco_nets $build_dir/eco_nets.txt $nets
save_stage eco_5_repair
