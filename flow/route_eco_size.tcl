# ============================================================================
# route_eco_size.tcl    Upsizing choices on the extracted routed layout
# ============================================================================

# Run by route_eco.tcl in a session of its own, since extraction drops the
# router's patches from the database that it reads

source [file join [file dirname [info script]] common.tcl]
use_settings place
use_settings route

load_stage 11_route_detail
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing before
# ----------------------------------------------------------------------------

# Timing reads the extraction only once it is written out and read back
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/11_route_eco.spef
read_spef  $build_dir/11_route_eco.spef
report_scenes 11_route_eco.before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Upsizing only
# ----------------------------------------------------------------------------

# Cells on the paths that miss the margin are sized up, and nothing is added
# or taken away, so that only the nets of the resized cells change
repair_timing -setup -setup_margin $route_eco_setup_margin -sequence sizeup -skip_pin_swap

set file [open $build_dir/11_route_eco.sizes w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "route_eco_size: $name was added"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $file [list $name [dict get $masters $name] [[$inst getMaster] getName]]
    incr count
  }
}
close $file
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "route_eco_size: [dict size $masters] cells before, [llength [$block getInsts]] after"
}
report_scenes 11_route_eco.sized
puts "route_eco_size: $count cells sized up"
