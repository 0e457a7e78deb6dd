# ============================================================================
# scan_swap.tcl    Flip-flops replaced by scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings scan

load_stage 3_macros
read_slow_libraries

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_cell     [$db findMaster $scan_master]
set inverter_cell [$db findMaster $scan_inverter]

# ----------------------------------------------------------------------------
# Scan enable from its pad
# ----------------------------------------------------------------------------

set enable_net "NULL"
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} {
    foreach pad_iterm [$pad getITerms] {
      if {[[$pad_iterm getMTerm] getIoType] eq "OUTPUT"} {
        set enable_net [$pad_iterm getNet]
        if {$enable_net eq "NULL"} {
          set enable_net [odb::dbNet_create $block ${scan_enable_port}_core]
          $pad_iterm connect $enable_net
        }
      }
    }
  }
}
if {$enable_net eq "NULL"} {
  error "scan: no pad output for $scan_enable_port"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isCore] && ![string match $scan_cell_pattern [$master getName]]} {
    lappend flops $inst
  }
}

set swapped   0
set inverters 0
foreach inst $flops {
  set name [$inst getName]
  foreach pin {D CLK RESET_B Q Q_N} {
    set net($pin) [pin_net $inst $pin]
  }
  if {$net(D) eq "NULL" || $net(CLK) eq "NULL" || $net(RESET_B) eq "NULL"} {
    error "scan: $name has no D, clock or reset"
  }

  # A flop whose Q is unused still needs a Q net, for the scan data below
  if {$net(Q) eq "NULL"} {
    set net(Q) [odb::dbNet_create $block ${name}_q]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_cell $name]
  connect_pin $scan_flop D       $net(D)
  connect_pin $scan_flop CLK     $net(CLK)
  connect_pin $scan_flop RESET_B $net(RESET_B)
  connect_pin $scan_flop Q       $net(Q)
  connect_pin $scan_flop $scan_enable_pin $enable_net

  # Scan data takes the flop's own Q until the chains are stitched after
  # global placement. A tie net would join thousands of pins and pull them
  # together in placement, and the stitch replaces this net anyway.
  connect_pin $scan_flop $scan_data_pin $net(Q)

  if {$net(Q_N) ne "NULL"} {
    set inverter [odb::dbInst_create $block $inverter_cell ${name}_inverted]
    connect_pin $inverter A $net(Q)
    connect_pin $inverter Y $net(Q_N)
    incr inverters
  }
  incr swapped
}

puts "scan: $swapped flops swapped for $scan_master, $inverters inverters for inverted outputs"
puts "scan: [llength [$enable_net getITerms]] pins on [$enable_net getName]"

save_stage 4_scan_swap
