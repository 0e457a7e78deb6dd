# ============================================================================
# route_eco.tcl    Sizing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings route

# ----------------------------------------------------------------------------
# Sizes chosen on the extracted layout
# ----------------------------------------------------------------------------

exec [info nameofexecutable] -no_init -exit $flow_dir/route_eco_size.tcl >& $build_dir/11_route_eco.size.log
foreach line [split [exec grep -h "^11_route_eco\\|^route_eco_size:" $build_dir/11_route_eco.size.log] \n] {
  puts $line
}

load_stage 11_route_detail
set block [ord::get_db_block]
set db    [ord::get_db]

set resized {}
set file [open $build_dir/11_route_eco.sizes]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "route_eco: $name is not a $old"
  }
  lappend resized $inst $new
}
close $file

# ----------------------------------------------------------------------------
# Resized cells, placed legally among locked ones
# ----------------------------------------------------------------------------

remove_fillers
foreach {inst new} $resized {
  $inst swapMaster [$db findMaster $new]
}
set moving [dict keys $resized]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moving $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $detail_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/11_route_eco.placement.rpt

# ----------------------------------------------------------------------------
# Routes of the resized cells' nets
# ----------------------------------------------------------------------------

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router routes again only the nets that change while it is in its
# incremental mode, so each net has one pin connected anew there
global_route -start_incremental
set nets {}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "route_eco: [llength $moving] cells resized, [dict size $nets] nets routed again"

detailed_route \
  -output_drc           $build_dir/11_route_eco.drc.rpt \
  -droute_end_iter      $detail_route_iterations \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -verbose              1

check_antennas -report_file $build_dir/11_route_eco.antenna.rpt
set violations 0
if {[file exists $build_dir/11_route_eco.drc.rpt]} {
  set file [open $build_dir/11_route_eco.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "11_route_eco: $violations router violations, [ant::antenna_violation_count] antenna violations"

save_stage 11_route_eco
