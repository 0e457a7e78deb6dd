# ============================================================================
# tree_report.tcl    Depth and recovery slack of reset trees
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(TREE_CORNER)
set mode_sdc $::env(TREE_SDC)
set out_file $::env(TREE_OUT)

# ----------------------------------------------------------------------------
# Layout, one corner and one mode
# ----------------------------------------------------------------------------

set libs [glob $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib \
               $kit_ref/sg13g2_io/lib/sg13g2_io_[lindex [split $corner _] 0]_*V_3*V_[lindex [split $corner _] 2].lib \
               $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_[lindex [split $corner _] 0]_*.lib]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(TREE_DB)
read_spef $::env(TREE_SPEF)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Trees by their root nets
# ----------------------------------------------------------------------------

# Buffers from a net down to the reset or scan enable pins, and those pins
proc tree_walk {net depth} {
  set deepest $depth
  set pins {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lassign [tree_walk [[$inst findITerm X] getNet] [expr {$depth + 1}]] below below_pins below_buffers
      set deepest [expr {max($deepest, $below)}]
      set pins [concat $pins $below_pins]
      incr buffers [expr {$below_buffers + 1}]
    } elseif {[[$iterm getMTerm] getName] in {RESET_B SCE}} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $deepest $pins $buffers]
}

proc worst_slack_to {side pins} {
  with_output_to_variable text [list report_checks -path_delay $side -to $pins -digits 3]
  # A tree held constant in the mode, such as scan enable, has no path
  if {![regexp {\n\s*([-0-9.]+)\s+slack} $text -> slack]} {
    return untimed
  }
  return $slack
}

set block [ord::get_db_block]
set file [open $out_file w]
puts $file [format "%-48s %6s %6s %8s %10s %10s" root pins depth buffers recovery removal]
foreach net [$block getNets] {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[$driver getMaster] getName]] \
                        || [string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [tree_walk $net 0] depth pins buffers
  if {[llength $pins] < 64} {
    continue
  }
  set reset_pins [lsearch -all -inline $pins */RESET_B]
  set recovery -
  set removal -
  if {[llength $reset_pins]} {
    set objects [get_pins [lmap pin $reset_pins {string map {\\ {}} $pin}]]
    set recovery [worst_slack_to max $objects]
    set removal  [worst_slack_to min $objects]
  }
  puts $file [format "%-48s %6d %6d %8d %10s %10s" "[$driver getName] ([$net getName])" [llength $pins] $depth $buffers \
                $recovery $removal]
}
close $file
puts "tree_report: $out_file"
