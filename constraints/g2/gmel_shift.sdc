# ============================================================================
# gmel_shift.sdc    Speed grade 2 scan shift mode
# ============================================================================

source constraints/gmel_common.sdc

# ----------------------------------------------------------------------------
# Test straps
# ----------------------------------------------------------------------------

# Shift holds both straps high. Every register is then clocked from clk
# through the test clock muxes, the report divider is bypassed and the
# scan muxes drive rpt_data[7:0] from the chains.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Report clock
# ----------------------------------------------------------------------------

# The report clock pin follows clk in test mode. It is created as a forwarded
# clock so that its edge is not timed as data against the 20 ns budget.
create_generated_clock -name rpt_clk -master_clock clk -source [get_ports clk] -divide_by 1 [get_ports rpt_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rpt_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rpt_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set shift_inputs [get_ports {lnk_clk lnk_lval lnk_dark[*] lnk_scat[*] ring_clk ring_sin ring_din}]
set_input_delay -clock clk -max 20.0 $shift_inputs
set_input_delay -clock clk -min 0.0  $shift_inputs

set shift_outputs [get_ports {rpt_sop rpt_data[*] ring_sout ring_dout}]
set_output_delay -clock clk -max 20.0 $shift_outputs
set_output_delay -clock clk -min 0.0  $shift_outputs

# ----------------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------------

# rst_n reaches every clear pin directly in test mode and is held inactive
# during shift, so it is bounded to one core period with no removal check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
