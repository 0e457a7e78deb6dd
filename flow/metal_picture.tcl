# ============================================================================
# metal_picture.tcl    Layout picture of the metal revision's trunk nets
# ============================================================================

# The whole die from the final DEF, with the trunk nets that the metal
# revision routed again under the rule highlighted: those of lnk_clk in
# one colour, of ring_clk in another, of clk in a third and those named by
# the report divider (second metal revision) in a fourth. The nets are
# read from the trunk stage's list. An error in a script of the GUI leaves
# its window open, so every step runs under catch and the session exits.
if {[catch {

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

gui::set_display_controls "Nets/*"      visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

set groups {lnk_clk 0 ring_clk 1 clk 2 rpt_div 3}
set count 0
set file [open $::env(PICTURE_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line port name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  select -type Net -name [$net getName] -highlight [dict get $groups $port]
  incr count
}
close $file
if {$count == 0} {
  error "no trunk net in $::env(PICTURE_NETS)"
}
puts "metal_picture: $count trunk nets highlighted"

set pixels 1600
set unit [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
               [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
save_image -area $area -resolution [expr {[$die dx] / double($unit) / double($pixels)}] $::env(PICTURE_PNG)

} message]} {
  puts "metal_picture: error: $message"
  exit 1
}

exit
