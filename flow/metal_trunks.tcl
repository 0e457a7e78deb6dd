# ============================================================================
# metal_trunks.tcl    Trunk nets of revision 1 given the trunk rule
# ============================================================================

# First stage of the metal revision. It reads revision 1's routed
# database, finds the trunk nets by the clock check's own walk from each
# clock pad's core side through tree buffers and the clock inputs of the
# test clock multiplexers, prints those without the rule, requires them to
# be the nets of the record, and gives each the rule. Wires are left as
# they are; the next stage routes the nets again.

source [file join [file dirname [info script]] eco_common.tcl]
use_settings cts
if {[info exists ::env(METAL_SETTINGS)] && $::env(METAL_SETTINGS) ne ""} {
  source $::env(METAL_SETTINGS)
} else {
  source $flow_dir/settings/rev1_metal.tcl
}

# A bad case sets other expected counts, and the stage must stop on them
if {[info exists ::env(METAL_TRUNK_EXPECTED)]} {
  set metal_trunk_expected $::env(METAL_TRUNK_EXPECTED)
}

read_db $::env(METAL_START)
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname $flow_dir] signoff trunk_walk.tcl]

set rule [$block findNonDefaultRule $trunk_rule]
if {$rule eq "NULL"} {
  error "metal_trunks: the database has no rule $trunk_rule"
}

# ----------------------------------------------------------------------------
# Trunk nets without the rule
# ----------------------------------------------------------------------------

set owner [trunk_owner $metal_trunk_ports]
set labels $metal_trunk_ports
if {$trunk_through_gates} {
  lappend labels {*}[dict keys $trunk_dividers]
}
set counts {}
foreach port $labels {
  dict set counts $port 0
}
set unruled {}
set ruled 0
dict for {net port} $owner {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq $trunk_rule} {
    incr ruled
    continue
  }
  dict incr counts $port
  lappend unruled [list $port [plain_name $net] $net]
}
puts "metal_trunks: [dict size $owner] trunk nets from the [join $metal_trunk_ports {, }] pads, $ruled with $trunk_rule, [llength $unruled] without"

set total 0.0
foreach item [lsort -index 1 -dictionary [lsort -index 0 $unruled]] {
  lassign $item port name net
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $unit}]
  set total [expr {$total + $length}]
  puts [format "metal_trunks: without the rule: %-9s %-28s %8.1f um routed" $port $name $length]
}
puts [format "metal_trunks: %.1f um of routed wire on the nets without the rule" $total]

set found {}
dict for {port count} $counts {
  lappend found "$port $count"
}
if {$counts ne $metal_trunk_expected} {
  error "metal_trunks: the walk found [join $found {, }] nets without the rule, the record has $metal_trunk_expected"
}
puts "metal_trunks: the nets without the rule are those of the record ([join $found {, }])"

# ----------------------------------------------------------------------------
# The rule
# ----------------------------------------------------------------------------

set file [open $build_dir/metal_trunks.txt w]
foreach item $unruled {
  lassign $item port name net
  assign_ndr -ndr $trunk_rule -net [$net getName]
  puts $file [list $port [$net getName]]
}
close $file
foreach item $unruled {
  set ndr [[lindex $item 2] getNonDefaultRule]
  if {$ndr eq "NULL" || [$ndr getName] ne $trunk_rule} {
    error "metal_trunks: [lindex $item 1] did not take $trunk_rule"
  }
}
puts "metal_trunks: [llength $unruled] nets given $trunk_rule"

save_stage metal_1_trunks
