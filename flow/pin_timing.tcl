# ============================================================================
# pin_timing.tcl    Clock-to-output, setup and hold at the pins
# ============================================================================

set signoff_dir $::env(SIGNOFF_DIR)
set corner      $::env(PIN_CORNER)
set sdc         $::env(PIN_SDC)
set out_file    $::env(PIN_OUT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The views that sign-off times with: the platform's cell library, the kit's
# pad library and sign-off's own copies of the macro views, whose only
# change is a capacitance limit given as a number
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_io_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set macro_lib    $signoff_dir/liberty$platform_lib

set corner_libs [dict create \
  slow_1p08V_125C [list \
    $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $macro_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $macro_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast_1p32V_m40C [list \
    $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $macro_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $macro_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]

if {![dict exists $corner_libs $corner]} {
  error "pin_timing: no corner $corner, only [dict keys $corner_libs]"
}

# One corner a session: with two loaded, the forwarded clock's latency
# mixes them and hides hold misses at the fast corner
foreach lib [dict get $corner_libs $corner] {
  if {![file exists $lib]} {
    error "pin_timing: no library $lib"
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------

# The database that sign-off judged, with the parasitics it extracted
set layout $signoff_dir/layout/final.odb
if {![file exists $layout]} {
  error "pin_timing: no sign-off layout $layout"
}
read_db $layout

source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Read after the constraints, since a load set after the parasitics would
# not reach the reduced net models
if {[info exists ::env(PIN_SPEF)]} {
  set spef $::env(PIN_SPEF)
} else {
  set spef $signoff_dir/parasitics/$corner.spef
}
if {![file exists $spef]} {
  error "pin_timing: no parasitics $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Group, direction, reference clock and ports
set pin_groups {
  ring_sout out ring_clk {ring_sout}
  ring_dout out ring_clk {ring_dout}
  rpt_sop   out rpt_clk  {rpt_sop}
  rpt_data  out rpt_clk  {rpt_data[*]}
  ring_sin  in  ring_clk {ring_sin}
  ring_din  in  ring_clk {ring_din}
  lnk_lval  in  lnk_clk  {lnk_lval}
  lnk_dark  in  lnk_clk  {lnk_dark[*]}
  lnk_scat  in  lnk_clk  {lnk_scat[*]}
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Worst path end of a port on one side, constrained and single-cycle, or
# an error. The capture edge lies one period after the launch edge for
# setup and on it for hold, so the required time must sit within 1 ns
# (uncertainty and reconvergence credit) of the edge, latency and margin.
proc worst_end {port direction clock side} {
  if {$direction eq "out"} {
    set ends [find_timing_paths -to $port -path_delay $side]
  } else {
    set ends [find_timing_paths -from $port -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
  }
  set name [get_full_name $port]
  if {[llength $ends] == 0} {
    error "pin_timing: $name has no constrained $side path"
  }

  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      error "pin_timing: $name has an unconstrained $side path"
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }

  foreach {role object} [list startpoint_clock [get_property $worst startpoint_clock] \
                              endpoint_clock   [get_property $worst endpoint_clock]] {
    if {$object eq "" || $object eq "NULL"} {
      error "pin_timing: $name has no $role on its worst $side path"
    }
  }
  set captured [get_name [get_property $worst endpoint_clock]]
  if {$captured ne $clock} {
    error "pin_timing: $name is captured by $captured, not $clock"
  }
  set launched [get_name [get_property $worst startpoint_clock]]
  if {$direction eq "in" && $launched ne $clock} {
    error "pin_timing: $name is constrained against $launched, not $clock"
  }

  # The period is held in single precision, so it is rounded to the picosecond
  set period [expr {round([ns [[sta::find_clock $clock] period]] * 1000.0) / 1000.0}]
  set edge   [expr {$side eq "max" ? $period : 0.0}]
  set sign   [expr {$side eq "max" ? -1.0 : 1.0}]
  set expected [expr {$edge + [ns [$worst target_clk_delay]] + $sign * [ns [$worst margin]]}]
  set required [ns [$worst data_required_time]]
  if {abs($required - $expected) > 1.0} {
    error [format "pin_timing: %s %s path is not single-cycle (required %.3f ns, edge at %.3f ns)" \
             $name $side $required $edge]
  }
  return [list $worst $period]
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Every figure is the pin budget less the sign-off slack, so it carries the
# clock uncertainty, derates and reconvergence credit of sign-off. Outputs:
# the latest change comes T - d_max - slack after the edge at the pins and
# the earliest slack - d_min after it. Inputs: setup T - d_max - slack,
# hold d_min - slack, where d is the input delay of the constraints.
set out [open $out_file.new w]
puts $out [join {corner group port clock period_ns figure value_ns slack_ns endpoint startpoint} \t]
set count 0

foreach {group direction clock pattern} $pin_groups {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "pin_timing: no port matches $pattern"
  }
  foreach port $ports {
    foreach side {max min} {
      lassign [worst_end $port $direction $clock $side] end period
      set slack [ns [$end slack]]
      if {$direction eq "out"} {
        set delay [expr {$side eq "max" ? [ns [$end margin]] : -[ns [$end margin]]}]
        if {$side eq "max"} {
          set figure late
          set value [expr {$period - $delay - $slack}]
        } else {
          set figure early
          set value [expr {$slack - $delay}]
        }
      } else {
        set delay [ns [[[$end path] start_path] arrival]]
        if {[get_full_name [[[$end path] start_path] pin]] ne [get_full_name $port]} {
          error "pin_timing: the $side path from [get_full_name $port] does not start at the port"
        }
        if {$side eq "max"} {
          set figure setup
          set value [expr {$period - $delay - $slack}]
        } else {
          set figure hold
          set value [expr {$delay - $slack}]
        }
      }
      puts $out [join [list $corner $group [get_full_name $port] $clock [format %.6f $period] $figure \
                         [format %.6f $value] [format %.6f $slack] \
                         [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
      incr count
    }
  }
}

# ----------------------------------------------------------------------------
# Ring feed-through
# ----------------------------------------------------------------------------

# A frame is registered in every die, so the dies' delays do not add up
# along the chain. A path from a ring input straight to a ring output,
# constrained or not, would break that.
set through [find_timing_paths -from [get_ports {ring_sin ring_din}] -to [get_ports {ring_sout ring_dout}] \
               -unconstrained -path_delay max]
if {[llength $through] > 0} {
  error "pin_timing: a path runs from [get_full_name [get_property [lindex $through 0] startpoint]]\
         to [get_full_name [[lindex $through 0] pin]] without a register"
}

close $out
file rename -force $out_file.new $out_file
puts "pin_timing: $corner, $count figures in $out_file"
