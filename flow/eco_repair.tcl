# ============================================================================
# eco_repair.tcl    Slew, fanout and hold repair of the new nets
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source $flow_dir/settings/cts.tcl

load_stage eco_4_scan
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set block [ord::get_db_block]
set nets [read_eco_nets $build_dir/eco_nets.txt]

# ----------------------------------------------------------------------------
# Scope
# ----------------------------------------------------------------------------

# Only the nets of the ECO may be buffered, and no cell of the base may be
# resized. Cells of the base are locked too, since the repair legalizes
# its buffers and would push their neighbours aside.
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
  if {![dict exists $nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_scenes eco_5_repair.first

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -hold -hold_margin $hold_margin

# New buffers, placed legally like the other new cells
set spots {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend spots $inst [inst_center $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] added
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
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
