# ============================================================================
# eco_scan.tcl    New flops stitched into a scan chain
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source $flow_dir/settings/scan.tcl

load_stage eco_3_clock
source $build_dir/eco_cone.tcl
set block [ord::get_db_block]
set nets [read_eco_nets $build_dir/eco_nets.txt]

# ----------------------------------------------------------------------------
# Chains of the start database
# ----------------------------------------------------------------------------

set headers {}
set entries {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    lappend headers $line
  } else {
    lappend entries $line
  }
}
close $file

set new_flops {}
foreach entry $eco_added_registers {
  lappend new_flops [find_cell [lindex $entry 0]]
}
set points {}
foreach flop $new_flops {
  lappend points [inst_center $flop]
}
set centre [centroid $points]

# ----------------------------------------------------------------------------
# Splice point
# ----------------------------------------------------------------------------

# The new flops go in ahead of a core-branch flop whose chain neighbour
# before it is a core-branch flop too, so that no lockup is needed. Neither
# may be a synchronizer stage that must keep its partner next to it.
set best -1
set best_distance 0
for {set i 1} {$i < [llength $entries]} {incr i} {
  lassign [lindex $entries [expr {$i - 1}]] chain_before position_before branch_before kind_before before
  lassign [lindex $entries $i] chain position branch kind cell
  if {$chain ne $chain_before || $branch ne "core" || $branch_before ne "core" \
        || $kind ne "flop" || $kind_before ne "flop" \
        || [string match $scan_sync_first $before] || [string match */$scan_sync_second* $cell]} {
    continue
  }
  set gap [distance [inst_center [find_cell $cell]] $centre]
  if {$best < 0 || $gap < $best_distance} {
    set best $i
    set best_distance $gap
  }
}
if {$best < 0} {
  error "eco_scan: no splice point"
}
lassign [lindex $entries $best] splice_chain splice_position splice_branch splice_kind splice_cell
lassign [lindex $entries [expr {$best - 1}]] - - - - splice_before

# New flops in nearest-neighbour order from the flop before the splice
set order {}
set here [inst_center [find_cell $splice_before]]
set left $new_flops
while {[llength $left]} {
  set nearest 0
  for {set i 1} {$i < [llength $left]} {incr i} {
    if {[distance [inst_center [lindex $left $i]] $here] < [distance [inst_center [lindex $left $nearest]] $here]} {
      set nearest $i
    }
  }
  set flop [lindex $left $nearest]
  lappend order $flop
  set here [inst_center $flop]
  set left [lreplace $left $nearest $nearest]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The first new flop takes the scan data that the splice flop had, and the
# splice flop takes the last new flop's output
set splice_iterm [[find_cell $splice_cell] findITerm $scan_data_pin]
set data_net [$splice_iterm getNet]
$splice_iterm disconnect
dict set nets [$data_net getName] touched
foreach flop $order {
  [$flop findITerm $scan_data_pin] connect $data_net
  set data_net [[$flop findITerm Q] getNet]
  dict set nets [$data_net getName] [expr {[dict exists $nets [$data_net getName]] ? [dict get $nets [$data_net getName]] : "touched"}]
}
$splice_iterm connect $data_net

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

set chain_file [open $build_dir/$scan_chain_file w]
puts $chain_file "# chain  flops  lockups  scan_in  scan_out"
foreach header $headers {
  lassign $header word chain flops lockups scan_in scan_out
  if {$chain == $splice_chain} {
    incr flops [llength $order]
  }
  puts $chain_file [join [list chain $chain $flops $lockups $scan_in $scan_out] " "]
}
puts $chain_file "# chain  position  branch  kind  cell"
for {set i 0} {$i < [llength $entries]} {incr i} {
  lassign [lindex $entries $i] chain position branch kind cell
  if {$i == $best} {
    set shift 0
    foreach flop $order {
      puts $chain_file [join [list $chain [expr {$position + $shift}] core flop [plain_name $flop]] " "]
      incr shift
    }
  }
  if {$chain == $splice_chain && $i >= $best} {
    incr position [llength $order]
  }
  puts $chain_file [join [list $chain $position $branch $kind $cell] " "]
}
close $chain_file

puts "eco_scan: [llength $order] flops stitched into chain $splice_chain ahead of $splice_cell, after $splice_before"

write_eco_nets $build_dir/eco_nets.txt $nets
save_stage eco_4_scan
