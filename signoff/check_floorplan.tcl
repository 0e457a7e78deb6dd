# ============================================================================
# check_floorplan.tcl    Layout held to the floorplan and scan targets
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
use_settings scan

set failed 0
set passed 0

proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
    incr ::passed
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

# A check that cannot run fails
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict 0 $item "check could not run: $message"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inside_area {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_slow_libraries

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# Square core of the frozen side, 53% +- 5 points of standard cells and
# macros over the whole core, keep-out included. Fill and decap cells do
# not count.
check utilization {
  set width  [expr {$core_x1 - $core_x0}]
  set height [expr {$core_y1 - $core_y0}]
  verdict [expr {abs($width - $height) < 0.01 && abs($width - $core_side) < 0.01}] "core outline" \
    [format "%.2f x %.2f um, frozen side %.2f um" $width $height $core_side]

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] && ![string match {sg13g2_fill_*} [$master getName]] \
                          && ![string match {sg13g2_decap_*} [$master getName]]) || [$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set percent [expr {100.0 * $area / ($width * $height)}]
  verdict [expr {abs($percent - 100.0 * $core_utilization) <= 5.0}] utilization \
    [format "%.1f%% (cells and macros %.0f um2 over %.0f um2)" $percent $area [expr {$width * $height}]]

  # A grade on the release's outline holds a ceiling instead of the rule
  if {[info exists core_utilization_max]} {
    # A test may lower the ceiling through the environment, never raise it
    set ceiling $core_utilization_max
    if {[info exists ::env(UTILIZATION_MAX)]} {
      set ceiling [expr {min($ceiling, $::env(UTILIZATION_MAX))}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isCore] && ![string match {sg13g2_fill_*} [$master getName]] \
                           && ![string match {sg13g2_decap_*} [$master getName]]} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set cells_max [expr {$ceiling * $width * $height - ($area - $cells)}]
    verdict [expr {$percent <= 100.0 * $ceiling + 1e-9}] "utilization ceiling" \
      [format "%.2f%% of at most %.1f%%, standard cells %.0f of at most %.0f um2" \
         $percent [expr {100.0 * $ceiling}] $cells $cells_max]
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

check keep-out {
  lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set box [list [microns_to_dbu $keepout_x0] [microns_to_dbu $keepout_y0] \
                [microns_to_dbu $keepout_x1] [microns_to_dbu $keepout_y1]]
  set region [format "(%.2f %.2f) (%.2f %.2f)" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [inside_area [$inst getBBox] {*}$box]} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[inside_area [$row getBBox] {*}$box]} {
      lappend intruders [$row getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] "keep-out placement" \
    "[llength $intruders] cells or rows in $region [lrange $intruders 0 4]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage_box xMin] <= [lindex $box 0] && [$blockage_box yMin] <= [lindex $box 1] &&
        [$blockage_box xMax] >= [lindex $box 2] && [$blockage_box yMax] >= [lindex $box 3]} {
      set blocked 1
    }
  }
  verdict $blocked "keep-out placement blockage" "hard blockage over $region: $blocked"

  set open_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set obstruction_box [$obstruction getBBox]
      if {[$obstruction_box getTechLayer] eq $layer &&
          [$obstruction_box xMin] <= [lindex $box 0] && [$obstruction_box yMin] <= [lindex $box 1] &&
          [$obstruction_box xMax] >= [lindex $box 2] && [$obstruction_box yMax] >= [lindex $box 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  verdict [expr {[llength $open_layers] == 0}] "keep-out routing blockage" \
    "layers open over the keep-out: [expr {[llength $open_layers] ? $open_layers : {none}}]"

  set grid_shapes 0
  set wire_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[inside_area $shape {*}$box]} {
          incr grid_shapes
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path  [odb::dbWirePath]
      set piece [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          if {[inside_area [$piece cget -shape] {*}$box]} {
            incr wire_shapes
          }
        }
      }
    }
  }
  verdict [expr {$grid_shapes == 0}] "keep-out grid" "$grid_shapes supply shapes in $region"
  verdict [expr {$wire_shapes == 0}] "keep-out wires" "$wire_shapes signal shapes in $region"
}

# ----------------------------------------------------------------------------
# TopMetal2 spacing of the grid
# ----------------------------------------------------------------------------

# The kit's TM2.bR: a TopMetal2 wire wider than 5 um keeps 5 um from any
# parallel TopMetal2 wire that runs beside it for over 50 um. The layout
# tools do not know the rule, so the supply wires are measured here.
check "grid TM2.bR" {
  set wide  [microns_to_dbu 5.0]
  set run   [microns_to_dbu 50.0]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set faults {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
        continue
      }
      set x_gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      set y_gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
      if {($y_gap > 0 && $y_gap < $wide && -$x_gap > $run) || ($x_gap > 0 && $x_gap < $wide && -$y_gap > $run)} {
        lappend faults [format "(%.2f %.2f) (%.2f %.2f)" [um $ax0] [um $ay0] [um $bx0] [um $by0]]
      }
    }
  }
  verdict [expr {[llength $faults] == 0}] "grid TM2.bR" \
    "[llength $faults] pairs of [llength $boxes] TopMetal2 supply wires closer than 5 um [lrange $faults 0 2]"
}

# A supply via inside a pad cell between two layers that the pad's own pins
# cover at its place doubles the cut arrays with which the kit's pad
# layouts join those layers, off their pitch, and breaks the TopVia1 and
# TopVia2 width and spacing rules (TV1.a, TV1.b, TV2.a, TV2.b). The pads'
# views show no such cuts, and sign-off's DRC takes the pads as black
# boxes, so the vias are held here against the pads' pin shapes.
check "pad vias" {
  set pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]]} {
      continue
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL"} {
            continue
          }
          lappend shapes [list [[$geometry getTechLayer] getName] \
            {*}[placed_box [$inst getOrient] [$inst getOrigin] [$geometry xMin] [$geometry yMin] \
                           [$geometry xMax] [$geometry yMax]]]
        }
      }
    }
    set outline [$inst getBBox]
    lappend pads [list [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $shapes]
  }
  set inside 0
  set faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach pad $pads {
          lassign $pad pad_name x0 y0 x1 y1 shapes
          if {[$shape xMin] < $x0 || [$shape yMin] < $y0 || [$shape xMax] > $x1 || [$shape yMax] > $y1} {
            continue
          }
          incr inside
          set covered 0
          foreach layer_name $layers {
            foreach pin_shape $shapes {
              lassign $pin_shape pin_layer px0 py0 px1 py1
              if {$pin_layer eq $layer_name && $px0 <= [$shape xMin] && $py0 <= [$shape yMin] &&
                  $px1 >= [$shape xMax] && $py1 >= [$shape yMax]} {
                incr covered
                break
              }
            }
          }
          if {$covered == 2} {
            lappend faults [format "%s %s-%s at (%.2f %.2f)" $pad_name {*}$layers \
                              [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
          }
          break
        }
      }
    }
  }
  verdict [expr {[llength $faults] == 0}] "pad vias" \
    "[llength $faults] of $inside supply vias inside [llength $pads] pad cells join two of the pad's own pin layers [lrange $faults 0 2]"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Sides of the interface specification (section 2), held against the pad
# cell on each port's net and against the port's own pin
set port_sides {
  clk       south  rst_n     south  test_mode south  scan_en   south
  lnk_clk   west   lnk_lval  west   lnk_dark* west   lnk_scat* north
  rpt_clk   east   rpt_sop   east   rpt_data* east
  ring_clk  south  ring_sin  south  ring_din  south  ring_sout south  ring_dout south
}

set supply_counts {
  west  {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  north {VDD 2 VSS 2 IOVDD 1 IOVSS 1}
  east  {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  south {VDD 2 VSS 2 IOVDD 1 IOVSS 1}
}
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

proc side_of {box} {
  global core_x0 core_y0 core_x1 core_y1
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $core_x0 && $y >= $core_y0 && $y <= $core_y1} { return west }
  if {$x > $core_x1 && $y >= $core_y0 && $y <= $core_y1} { return east }
  if {$y < $core_y0 && $x >= $core_x0 && $x <= $core_x1} { return south }
  if {$y > $core_y1 && $x >= $core_x0 && $x <= $core_x1} { return north }
  return none
}

check "pin side" {
  set ports 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach {pattern port_side} $port_sides {
      if {[string match $pattern $name]} {
        set side $port_side
      }
    }
    if {$side eq ""} {
      lappend wrong "$name (not in the interface)"
      continue
    }
    incr ports
    set pad_side none
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_side [side_of [[$iterm getInst] getBBox]]
      }
    }
    set pin_side none
    foreach bpin [$bterm getBPins] {
      set pin_side [side_of [$bpin getBBox]]
    }
    if {$pad_side ne $side || $pin_side ne $side} {
      lappend wrong "$name (pad $pad_side, pin $pin_side, $side wanted)"
    }
  }
  foreach name $wrong {
    verdict 0 "pin side" $name
  }
  verdict [expr {$ports == 53}] "pin count" "$ports signal ports of 53"

  foreach side {west north east south} {
    set count($side) {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $supply_masters $master_name] && [$inst isPlaced]} {
      set side [side_of [$inst getBBox]]
      if {$side ne "none"} {
        dict incr count($side) [dict get $supply_masters $master_name]
      }
    }
  }
  foreach side {west north east south} {
    verdict [expr {$count($side) eq [dict get $supply_counts $side]}] "supply pads $side" \
      "$count($side), [dict get $supply_counts $side] wanted"
  }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Unrotated only, so that the macros' Metal4 supply pins stay upright under
# the Metal5 straps
check "macro orientation" {
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
      if {[$inst getOrient] ni {R0 MX}} {
        verdict 0 "macro orientation" "[$inst getName] [$inst getOrient]"
      }
    }
  }
  verdict [expr {$macros == 10}] "macro count" "$macros macros of 10"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Until the chains are stitched every scan flop takes its own Q as scan
# data, and the check counts the swap: no flop may be left unswapped. Once
# stitched, chains are followed from flop to flop (through buffers and
# lockup latches) and there must be eight holding every scan flop.
proc scan_driver {flop} {
  set net [[$flop findITerm $::scan_data_pin] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[string match $::scan_cell_pattern [[$driver getMaster] getName]]} {
      return $driver
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A D}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

check scan {
  set scan_flops {}
  set plain_flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isCore]} {
      continue
    }
    if {[string match $scan_cell_pattern [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    } else {
      lappend plain_flops [$inst getName]
    }
  }
  verdict [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] "scan swap" \
    "[llength $scan_flops] flops are scan cells, [llength $plain_flops] are not [lrange $plain_flops 0 2]"

  set self_tied 0
  set heads 0
  set linked 0
  foreach flop $scan_flops {
    set driver [scan_driver $flop]
    if {$driver eq $flop} {
      incr self_tied
    } elseif {$driver eq "NULL"} {
      incr heads
    } else {
      incr linked
    }
  }
  if {$self_tied == [llength $scan_flops] && $self_tied > 0} {
    verdict 1 "scan chains" "not stitched yet, $self_tied flops swapped"
  } else {
    verdict [expr {$self_tied == 0 && $heads == $scan_chain_count}] "scan chains" \
      "$heads chains of $scan_chain_count, $linked flops linked, $self_tied not stitched"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on Metal1 to Metal5. Ports above Metal5 must sit on a bond pad,
# which the kit draws on TopMetal2.
check "routing layers" {
  set tech   [[ord::get_db] getTech]
  set bottom [$tech findLayer $signal_layer_bottom]
  set top    [$tech findLayer $signal_layer_top]
  set lowest [$tech findLayer Metal1]
  verdict [expr {$bottom ne "NULL" && $top ne "NULL" && [$bottom getRoutingLevel] >= [$lowest getRoutingLevel] &&
                 [$bottom getRoutingLevel] <= [$top getRoutingLevel] && $signal_layer_top eq "Metal5"}] \
    "routing layers" "settings $signal_layer_bottom to $signal_layer_top"

  set bond_pads {}
  foreach inst [$block getInsts] {
    if {[string match {bondpad_*} [[$inst getMaster] getName]]} {
      lappend bond_pads [$inst getBBox]
    }
  }
  set on_pads 0
  set off_pads {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
          continue
        }
        set landed 0
        foreach pad $bond_pads {
          if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
              [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
            set landed 1
            break
          }
        }
        if {$landed} {
          incr on_pads
        } else {
          lappend off_pads [$port getName]
        }
      }
    }
  }
  verdict [expr {[llength $off_pads] == 0}] "port layers" \
    "$on_pads port shapes above $signal_layer_top, each on its bond pad; [llength $off_pads] elsewhere [lrange $off_pads 0 4]"

  set above 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set layer [$piece cget -layer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
          incr above
        }
      }
    }
  }
  verdict [expr {$above == 0}] "signal wires" "$above signal shapes above $signal_layer_top"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
