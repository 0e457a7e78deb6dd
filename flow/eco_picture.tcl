# ============================================================================
# eco_picture.tcl    Layout picture of the ECO region
# ============================================================================

# An error in a script of the GUI leaves its window open, so every step
# runs under catch and the session always exits
if {[catch {

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/eco.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*"      visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# New cells of the ECO around the register unit, where its new flops are
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $::env(PICTURE_FLOPS) [$inst getName]]} {
    lappend flops $inst
  }
}
set xs {}
set ys {}
foreach flop $flops {
  lappend xs [[$flop getBBox] xMin]
  lappend ys [[$flop getBBox] yMin]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set reach [expr {$::env(PICTURE_REACH) * $unit}]
set boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {([string match "$eco_prefix*" [$inst getName]] || [lsearch -exact $flops $inst] >= 0)
      && abs([$box xMin] - $centre_x) < $reach && abs([$box yMin] - $centre_y) < $reach} {
    lappend boxes $box
  }
}
select -type Inst -name "$eco_prefix*" -highlight 0
select -type Inst -name $::env(PICTURE_FLOP_GLOB) -highlight 1

# The region of the ECO with a margin, 1,200 pixels across
set margin 30.0
set x0 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
set y0 [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
set x1 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
set y1 [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
set x0 [expr {$x0 / double($unit) - $margin}]
set y0 [expr {$y0 / double($unit) - $margin}]
set x1 [expr {$x1 / double($unit) + $margin}]
set y1 [expr {$y1 / double($unit) + $margin}]
puts [format "eco_picture: region %.1f %.1f %.1f %.1f um, %d cells" $x0 $y0 $x1 $y1 [llength $boxes]]
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 1200.0}] $::env(PICTURE_PNG)

} message]} {
  puts "eco_picture: error: $message"
  exit 1
}

exit
