# ============================================================================
# gmelinite_rev3.toml    Sign-off configuration of revision 3
# ============================================================================

# Revision 3: revision 2 with lines lost to a flush counted for the distance
# flag, laid out anew with the release's flow and limits
include = "signoff/gmelinite.limits.toml"
design  = "$out/design.json"

# The level's build folder, set apart for a bench run on another copy
[vars]
out = "build/rev3"

[files]
synth = "$out/synth.v"
odb   = "$out/final.odb"
gds   = "$out/final.gds"

# Corners, the kit's own, with the pad library beside the cells
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes: the layout's mode files, with the bound on the link-ring crossing
# after them in func and mbist
[[mode]]
name = "func"
sdc  = ["constraints/rev3/modes/gmel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rev3/modes/gmel_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rev3/modes/gmel_mbist.sdc"]

# SRAM macros, simulated by the project's own models
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# Board loads on the output pads
[[timing.macro_pin]]
name   = ["u_pad_rpt_clk/u_cell/pad", "u_pad_rpt_sop/u_cell/pad", "u_pad_rpt_data_*/u_cell/pad",
          "u_pad_ring_sout/u_cell/pad", "u_pad_ring_dout/u_cell/pad"]
reason = "the 5 pF board load of the interface specification lies above the output pad's 2.1 pF Liberty limit but inside its delay tables, which reach 15 pF"

# Scan added in layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains, lockup latches and the scan output connections are made by the layout flow; in operation both straps are tied low"

# Lockup latches of the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch holds scan data for half a cycle where a chain passes from one clock branch to the next"

# Power from the saturated lines of the workload run
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clk_rst.link_req_toggle", "u_core.u_link_fifo.rd_gray", "u_core.u_link_fifo.wr_gray",
          "u_core.u_link_rx.drop_line_gray", "u_core.u_link_rx.drop_pix_gray", "u_core.u_pair.core_ready",
          "u_core.u_pair.link_idle", "u_core.u_regs.ack_toggle", "u_core.u_ring.req_toggle",
          "u_core.u_clk_rst.u_fifo_wr_rst_sync.sync_q2"]
reason = "Gray-coded FIFO pointers and drop counters, request and acknowledge toggles, and slow levels (the core's ready flag, its idle flag to the link receiver, the link receiver's reset), each into a two-register synchronizer of the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the chip reset clears every register at once and is released in each domain by that domain's own reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clk_rst.u_core_pipe_rst_sync.sync_q2"]
to     = ["u_core.u_clk_rst.fifo_core_seen"]
reason = "the core reset reaches the link domain only at the clear of one capture register, whose output passes a two-register synchronizer before it resets the link receiver, so the receiver's reset asserts and releases on lnk_clk edges"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.req_write", "u_core.u_ring.req_wdata", "u_core.u_ring.req_addr"]
reason = "a ring request's fields are held while its toggle crosses, and the register file copies them only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.ack_rdata"]
reason = "read data is held while the acknowledge toggle crosses, and the ring node loads it only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_rx.line_num", "u_core.u_link_rx.line_far", "u_core.u_link_rx.line_toggle"]
reason = "the accepted line's number, distance flag and toggle are held until the next accepted line start, and pair issue takes them with the line's first FIFO entry, which the synchronized write pointer releases, or at the end of a flush, which the synchronized receiver reset ends while the receiver takes no line until it sees the core idle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_fifo.mem"]
reason = "link FIFO words are read only once the synchronized write pointer shows them written"

# Planted faults
[[fault]]
patch = "tests/faults/gain_sram_stuck_bit.patch"
fails = "bench"

# The kit's extra DRC rules run on one core and take over an hour on this
# die; a release of over 10,000 cells leaves them out, so every run does
[decks]
extra_rules = false
