# ============================================================================
# check_clock.tcl    Clock trees held to the chip's clock targets
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
use_settings cts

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

# Limits, each of which a test may lower through the environment
proc limit {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set insertion_max [limit CLOCK_INSERTION_MAX $clock_insertion_max]
foreach {mode bound} $port_skew_max {
  dict set port_skew_limit $mode [limit CLOCK_PORT_SKEW_MAX $bound]
}

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Sign-off's corners by their names, each with its libraries
set corners [dict create \
  slow_1p08V_125C [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  typ_1p20V_25C [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
set slow_corner slow_1p08V_125C

set sdc_dir [file dirname $::env(SDC)]
set modes [list \
  func  $sdc_dir/gmel_func.sdc \
  shift $sdc_dir/gmel_shift.sdc \
  mbist $sdc_dir/gmel_mbist.sdc]

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

dict for {corner libs} $corners {
  foreach lib $libs {
    read_liberty $lib
  }
}

# Parasitics of sign-off's own extraction where its run left them, else
# the platform's rules on the routed wires of the DEF
set spef_dir [limit CLOCK_SPEF_DIR $root/build/signoff/gmelinite/parasitics]
set spef_of {}
dict for {corner libs} $corners {
  if {[file exists $spef_dir/$corner.spef]} {
    dict set spef_of $corner $spef_dir/$corner.spef
  }
}
if {[dict size $spef_of] == [dict size $corners]} {
  puts "note: parasitics of sign-off from $spef_dir"
  dict for {corner spef} $spef_of {
    read_spef -name $corner $spef
  }
} else {
  puts "note: no sign-off parasitics in $spef_dir; extracted here with the platform's rules, one set for every corner"
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set extracted $::env(BUILD_DIR)/check_clock.spef
  write_spef $extracted
  dict for {corner libs} $corners {
    read_spef -name $corner $extracted
  }
}

# Port delays count from the mean clock arrival of the finished tree. The
# design-wide slew limit of each mode is taken from its constraints as they
# are read.
set ::clock_tree_built 1
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] < 0 && [llength $args] >= 2 && [lindex $args end] eq [current_design]} {
    dict set ::max_transition $::reading_mode [lindex $args end-1]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set max_transition {}
foreach {mode sdc} $modes {
  set reading_mode $mode
  read_sdc -mode $mode $root/$sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

foreach {mode sdc} $modes {
  dict for {corner libs} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
  }
}
foreach {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The walk of the trunks, shared with the metal revision's trunk stage. A
# level whose trunks go on below the clock gates names its walk settings.
if {[info exists ::env(CLOCK_TRUNK_SETTINGS)] && $::env(CLOCK_TRUNK_SETTINGS) ne ""} {
  source $::env(CLOCK_TRUNK_SETTINGS)
}
source $root/signoff/trunk_walk.tcl

# Nets of the core clock's tree from the pad through buffers, root first
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Rising-edge latency of a register clock pin, early and late
proc latency {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc is_macro_pin {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# ----------------------------------------------------------------------------
# Core clock insertion delay
# ----------------------------------------------------------------------------

# From the clk pad to every register clock pin, the latest at the slow
# corner held to the limit; the other corners are reported
foreach {mode sdc} $modes {
  dict for {corner libs} $corners {
    set scene ${mode}_$corner
    check "insertion $scene" {
      set_mode $mode
      set earliest 1e9
      set latest -1e9
      set count 0
      foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[is_macro_pin $pin]} {
          continue
        }
        set times [latency $pin $scene clk]
        if {[llength $times] == 2} {
          set earliest [expr {min($earliest, [lindex $times 0])}]
          set latest   [expr {max($latest, [lindex $times 1])}]
          incr count
        }
      }
      if {$count == 0} {
        error "no register of clk"
      }
      set bound [expr {$corner eq $slow_corner ? $insertion_max : 1e9}]
      verdict [expr {$latest <= $bound}] "insertion $scene" \
        [format "clk %.3f to %.3f ns over %d registers%s" $earliest $latest $count \
           [expr {$corner eq $slow_corner ? [format ", limit %.2f ns" $insertion_max] : ""}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Skew at the port registers
# ----------------------------------------------------------------------------

# Registers that a port's timed path starts or ends at, by clock and side.
# Paths without a launch clock (the reset's bound) have no budget at the
# port and are left out. Each group's spread of latency, midway between
# early and late as sign-off takes it, is held to the limit.
proc register_clock_pin {pin} {
  if {[is_macro_pin $pin]} {
    return ""
  }
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  return [get_full_name $clock_pin]
}

# A layout that hangs the report clock divider on a tap of its own names it
# in divider_register. The divider is the source of the report clock, so
# it counts with that clock's tree rather than among the port registers.
proc is_clock_divider {clock_pin} {
  if {![info exists ::divider_register]} {
    return 0
  }
  return [expr {$clock_pin eq "$::divider_register/CLK"}]
}

proc port_registers {mode scene} {
  set_mode $mode
  set groups {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -scene $scene -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch  [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set clock_pin [register_clock_pin [get_property $path_end endpoint]]
    if {$clock_pin ne "" && ![is_clock_divider $clock_pin]} {
      dict lappend groups "[get_name $capture] in" $clock_pin
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -scene $scene -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch  [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set clock_pin [register_clock_pin [get_property $path_end startpoint]]
    if {$clock_pin ne "" && ![is_clock_divider $clock_pin]} {
      dict lappend groups "[get_name $launch] out" $clock_pin
    }
  }
  return $groups
}

foreach {mode sdc} $modes {
  dict for {corner libs} $corners {
    set scene ${mode}_$corner
    check "port skew $scene" {
      set groups [port_registers $mode $scene]
      if {[dict size $groups] == 0} {
        error "no port register"
      }
      set worst 0.0
      set where ""
      set count 0
      dict for {group pins} $groups {
        set clock [lindex $group 0]
        set first ""
        set last ""
        foreach pin_name [lsort -unique $pins] {
          set times [latency [get_pins $pin_name] $scene $clock]
          if {[llength $times] == 2} {
            set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
            if {$first eq "" || $middle < [lindex $first 0]} {
              set first [list $middle $pin_name]
            }
            if {$last eq "" || $middle > [lindex $last 0]} {
              set last [list $middle $pin_name]
            }
            incr count
          }
        }
        if {$first ne "" && [lindex $last 0] - [lindex $first 0] >= $worst} {
          set worst [expr {[lindex $last 0] - [lindex $first 0]}]
          set where [format "%s registers, %.3f ns at %s to %.3f ns at %s" $group \
                       [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
        }
      }
      set bound [dict get $port_skew_limit $mode]
      verdict [expr {$worst <= $bound}] "port skew $scene" \
        [format "%.3f ns over the %s (%d pins in %d groups), limit %.2f ns" \
           $worst $where $count [dict size $groups] $bound]
    }
  }
}

# ----------------------------------------------------------------------------
# Trunk width
# ----------------------------------------------------------------------------

# Every net of the core clock's tree that feeds only its buffers carries
# the trunk rule at twice each layer's width and spacing, and its routed
# wire keeps that width. The router tapers a wire to the default width
# where it enters a pin, through the via stack above the pin, so a
# narrower stretch passes only where it comes within 1 um of a pin of its
# net and is no longer than the taper limit. A patch no longer than the
# default width is no stretch of wire and passes anywhere.
set taper_max   [limit CLOCK_TAPER_MAX 5.0]
set taper_reach [microns_to_dbu 1.0]

# Clock ports whose trunks are held to the rule as well, for a layout
# that gives the rule to them (the walk is in the shared file)
set trunk_ports      [limit CLOCK_TRUNK_PORTS ""]

check "trunk width" {
  set owner {}
  if {[llength $trunk_ports] == 0} {
    foreach net [tree_nets [pad_output_net clk]] {
      if {[is_trunk_net $net]} {
        dict set owner $net clk
      }
    }
    if {[dict size $owner] == 0} {
      error "no trunk net from the clk pad"
    }
  } else {
    set owner [trunk_owner $trunk_ports]
  }
  set trunk_nets [dict keys $owner]

  set rule [$block findNonDefaultRule $trunk_rule]
  set rule_faults {}
  if {$rule eq "NULL"} {
    lappend rule_faults "no rule $trunk_rule"
  } else {
    for {set level 1} {$level <= 5} {incr level} {
      set layer [$tech findLayer Metal$level]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] < $trunk_factor * [$layer getWidth] \
          || [$layer_rule getSpacing] < $trunk_factor * [$layer getSpacing]} {
        lappend rule_faults "Metal$level"
      }
    }
  }
  verdict [expr {[llength $rule_faults] == 0}] "trunk rule" \
    "$trunk_rule at ${trunk_factor}x width and spacing on Metal1 to Metal5: [expr {[llength $rule_faults] ? $rule_faults : {yes}}]"

  set unruled {}
  set narrow {}
  set faults {}
  set length 0.0
  set longest_taper 0.0
  foreach net $trunk_nets {
    set label [expr {[llength $trunk_ports] ? "[dict get $owner $net] [$net getName]" : [$net getName]}]
    set ruled [expr {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq $trunk_rule}]
    if {!$ruled} {
      lappend unruled $label
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        set box [lindex $geometry end]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend narrow "$label unrouted"
      lappend faults [list $label 0.0 unrouted $ruled 0]
      continue
    }
    set net_length 0.0
    set layers {}
    set stretches 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set run   [um [expr {max([$shape getDX], [$shape getDY]) - $width}]]
        set length [expr {$length + $run}]
        set net_length [expr {$net_length + $run}]
        dict set layers [$layer getName] 1
        if {$width < $trunk_factor * [$layer getWidth] && $run > [um [$layer getWidth]]} {
          set at_pin 0
          foreach box $pin_boxes {
            lassign $box px0 py0 px1 py1
            if {[$shape xMin] <= $px1 + $taper_reach && [$shape xMax] >= $px0 - $taper_reach &&
                [$shape yMin] <= $py1 + $taper_reach && [$shape yMax] >= $py0 - $taper_reach} {
              set at_pin 1
            }
          }
          if {$at_pin} {
            set longest_taper [expr {max($longest_taper, $run)}]
          }
          if {!$at_pin || $run > $taper_max} {
            lappend narrow [format "%s %.2f um of %.2f um on %s at (%.1f %.1f)%s" $label $run [um $width] \
                              [$layer getName] [um [$shape xMin]] [um [$shape yMin]] \
                              [expr {$at_pin ? "" : ", away from its pins"}]]
            incr stretches
          }
        }
      }
    }
    if {!$ruled || $stretches > 0} {
      lappend faults [list $label $net_length [lsort -dictionary [dict keys $layers]] $ruled $stretches]
    }
  }

  if {[llength $trunk_ports] == 0} {
    verdict [expr {[llength $unruled] == 0}] "trunk nets" \
      "[llength $trunk_nets] nets from the clk pad to the last buffer level, [llength $unruled] without $trunk_rule [lrange $unruled 0 4]"
  } else {
    set counts {}
    foreach port $trunk_ports {
      dict set counts $port 0
    }
    dict for {net port} $owner {
      dict incr counts $port
    }
    set by_port {}
    dict for {port count} $counts {
      lappend by_port "$port $count"
    }
    verdict [expr {[llength $unruled] == 0}] "trunk nets" \
      [format "%d nets from the %s pad%s to the last buffer level (%s), %d without %s%s" \
         [llength $trunk_nets] [join $trunk_ports ", "] [expr {[llength $trunk_ports] > 1 ? "s" : ""}] \
         [join $by_port ", "] [llength $unruled] $trunk_rule \
         [expr {[llength $unruled] ? ": [join [lrange $unruled 0 4] {, }]" : ""}]]
  }
  verdict [expr {[llength $narrow] == 0}] "trunk width" \
    [format "%.0f um of trunk wire, tapers at pins up to %.2f um (limit %.1f um), %d narrow stretches elsewhere or longer %s" \
       $length $longest_taper $taper_max [llength $narrow] [lrange $narrow 0 3]]

  # Every net that fails either item, for the record
  if {[llength $trunk_ports] > 0} {
    foreach fault $faults {
      lassign $fault label net_length layers ruled stretches
      puts [format "  trunk fault %s: %.1f um on %s, %s, %d narrow stretches" $label $net_length [join $layers " "] \
              [expr {$ruled ? "with $trunk_rule" : "without $trunk_rule"}] $stretches]
    }
  }
}

# ----------------------------------------------------------------------------
# Slew in every clock tree
# ----------------------------------------------------------------------------

# Every pin that a clock passes (pads, buffers, gates, multiplexers,
# register and macro clock pins) against the constraints' design-wide
# limit. The network is walked from each clock's sources through the cells
# that pass a clock on: input pads, buffers, inverters, delay cells, the
# data inputs of multiplexers and the clock input of clock gates.
set passing {
  sg13g2_IOPadIn pad
  sg13g2_buf_*   A
  sg13g2_inv_*   A
  sg13g2_dlygate* A
  sg13g2_mux2_*  {A0 A1}
  sg13g2_slgcp_* CLK
  sg13g2_lgcp_*  CLK
}

proc passes {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  foreach {pattern pins} $::passing {
    if {[string match $pattern $master] && [lsearch -exact $pins [[$iterm getMTerm] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

proc clock_network {mode} {
  set_mode $mode
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      } else {
        set iterm [$::block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set pins {}
  set seen {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {![passes $iterm]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict keys $pins]
}

set clock_pins {}
foreach {mode sdc} $modes {
  dict set clock_pins $mode [clock_network $mode]
}

foreach {mode sdc} $modes {
  dict for {corner libs} $corners {
    set scene ${mode}_$corner
    check "clock slew $scene" {
      if {![dict exists $max_transition $mode]} {
        error "constraints of $mode set no design-wide max transition"
      }
      set bound [limit CLOCK_SLEW_MAX [dict get $max_transition $mode]]
      set_mode $mode
      set worst 0.0
      set where ""
      set count 0
      foreach pin_name [dict get $clock_pins $mode] {
        set pin [get_pins $pin_name]
        with_output_to_variable text [list report_slews -scene $scene $pin]
        if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
          error "no slew at $pin_name"
        }
        set value [expr {max($rise_max, $fall_max)}]
        if {$value > $worst} {
          set worst $value
          set where $pin_name
        }
        incr count
      }
      if {$count == 0} {
        error "no clock pin"
      }
      verdict [expr {$worst <= $bound}] "clock slew $scene" \
        [format "%.3f ns at %s over %d pins, limit %.2f ns" $worst $where $count $bound]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_clock: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
