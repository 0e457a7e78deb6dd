# ============================================================================
# picture.tcl    Layout picture of a stage from its DEF
# ============================================================================

# An error in a script of the GUI leaves its window open and the make call
# waiting, so every step runs under catch and the session always exits
if {[catch {

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pads; the grid only where PICTURE_GRID is 1
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power"  visible $grid
gui::set_display_controls "Nets/Ground" visible $grid
gui::set_display_controls "Instances/Physical/*" visible false

# Supply grid alone: the layers of PICTURE_LAYERS with the pad and macro
# outlines, and the keep-out marked by a ruler across it
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power"  visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false

  lassign [keepout_box] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  gui::add_ruler $x0 $middle $x1 $middle "keep-out"
}

# Whole die, 1,600 pixels across unless PICTURE_SIZE says otherwise
set pixels 1600
if {[info exists ::env(PICTURE_SIZE)]} {
  set pixels $::env(PICTURE_SIZE)
}
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
                [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
save_image -area $area -resolution [expr {[$die dx] / double($unit) / double($pixels)}] $::env(PICTURE_PNG)

} message]} {
  puts "picture: error: $message"
  exit 1
}

exit
