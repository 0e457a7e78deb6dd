# ============================================================================
# gmel_mission.sdc    Revision 3 clocks and ports at speed
# ============================================================================

source constraints/gmel_common.sdc

# ----------------------------------------------------------------------------
# Test straps
# ----------------------------------------------------------------------------

# Both straps are tied low on the board in operation, so scan muxes and
# test clock muxes stay on their functional inputs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.511 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Report clock and report port
# ----------------------------------------------------------------------------

# The divider register toggles on clk and reaches the report registers
# through the test clock mux. The clock is created on the mux output, a gate
# after the register, because the tree builder fails on a generated clock
# at a divider's own output.
create_generated_clock -name rpt_div -master_clock clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_core/u_clk_rst/u_rpt_mux/u_cell/X]
set_clock_uncertainty -setup 0.25 [get_clocks rpt_div]
set_clock_uncertainty -hold  0.05 [get_clocks rpt_div]

# The report clock is forwarded with its data, so the receiver samples
# against the clock as it leaves the pad.
create_generated_clock -name rpt_clk -master_clock rpt_div -source [get_pins u_core/u_clk_rst/u_rpt_mux/u_cell/X] \
  -divide_by 1 [get_ports rpt_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rpt_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rpt_clk]

set report_outputs [get_ports {rpt_sop rpt_data[*]}]
set_output_delay -clock rpt_clk -max 7.5 $report_outputs
set_output_delay -clock rpt_clk -min 0.0 $report_outputs

# ----------------------------------------------------------------------------
# Link clock and link inputs
# ----------------------------------------------------------------------------

create_clock -name lnk_clk -period 10.0 [get_ports lnk_clk]
set_clock_uncertainty -setup 0.3  [get_clocks lnk_clk]
set_clock_uncertainty -hold  0.05 [get_clocks lnk_clk]

set link_inputs [get_ports {lnk_lval lnk_dark[*] lnk_scat[*]}]
set_input_delay -clock lnk_clk -max 4.5 $link_inputs
set_input_delay -clock lnk_clk -min 0.0 $link_inputs

# ----------------------------------------------------------------------------
# Ring clock and ring ports
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

set ring_inputs [get_ports {ring_sin ring_din}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0  $ring_inputs

set ring_outputs [get_ports {ring_sout ring_dout}]
set_output_delay -clock ring_clk -max 20.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every path between the core and link domains ends at the first stage of
# a synchronizer (FIFO pointers, drop counters, request toggles, the core's
# ready and idle levels, the receiver's reset level), at the clear of the
# receiver's capture register for the core reset, or at a core register that
# loads held data only when a synchronized pointer or the synchronized
# receiver reset allows it (FIFO words, and the accepted line's number,
# distance flag and toggle, taken with a line's first entry or at the end
# of a flush). Each is held to one core period, so a Gray pointer settles
# within one capture cycle and held data settle before their qualifier
# arrives. Hold is not checked between the asynchronous clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks {clk rpt_div}] -to [get_clocks lnk_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks {clk rpt_div}]
set_false_path -hold -from [get_clocks {clk rpt_div}] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks {clk rpt_div}]

# Ring frames and register writes cross between the ring and core domains
# through synchronized handshakes, held to one core period like the link.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks {clk rpt_div}] -to [get_clocks ring_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {clk rpt_div}]
set_false_path -hold -from [get_clocks {clk rpt_div}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {clk rpt_div}]

# ----------------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released in each domain by its own
# synchronizer, so it is bounded to one core period from the pad to every
# clear pin and has no hold or removal check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
