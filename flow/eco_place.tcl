# ============================================================================
# eco_place.tcl    New cells of the cones placed on free sites
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_stage eco_1_netlist
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spots
# ----------------------------------------------------------------------------

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}

# Every new cell starts at the register unit's centre, then moves to the
# centre of the cells on its nets, new ones at their last spot
set unit_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core/u_regs/* [plain_name $inst]] && [$inst isPlaced]} {
    lappend unit_cells [inst_center $inst]
  }
}
set unit_centre [centroid $unit_cells]
foreach inst $new_cells {
  set spot([$inst getName]) $unit_centre
}

for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_place_net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[info exists spot([$cell getName])]} {
          lappend points $spot([$cell getName])
        } elseif {[$cell isPlaced]} {
          lappend points [inst_center $cell]
        }
      }
    }
    if {[llength $points]} {
      set spot([$inst getName]) [centroid $points]
    }
  }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

set spots {}
foreach inst $new_cells {
  lappend spots $inst $spot([$inst getName])
}
set fills [place_new_cells $spots]
check_placement -verbose -report_file_name $build_dir/eco_2_place.placement.rpt

set moved 0.0
foreach inst $new_cells {
  set moved [expr {max($moved, [distance [inst_center $inst] $spot([$inst getName])] / double([$block getDbUnitsPerMicron]))}]
}
puts "eco_place: [llength $new_cells] cells placed, $fills fill cells removed, largest move from the spot [format %.1f $moved] um"

save_stage eco_2_place
