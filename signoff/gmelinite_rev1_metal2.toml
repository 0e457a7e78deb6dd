# ============================================================================
# gmelinite_rev1_metal2.toml    Sign-off of the second metal revision
# ============================================================================

# The second metal revision of revision 1: revision 1's patched design and
# its synthesized netlist, with release 1.4's layout and every trunk net
# below the clock gates and on the report clock routed again under the
# trunk rule. Its limits are the release's.
include = "signoff/gmelinite.limits.toml"
design  = "build/rev1/design.json"

# Revision 1's synthesized netlist and the second metal revision's layout
[files]
synth = "build/rev1/synth.v"
odb   = "build/rev1_metal2/final.odb"
gds   = "build/rev1_metal2/final.gds"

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

# Modes: release 1.4's constraint files, the release's mode files with the
# bound on the link-ring crossing after them in func and mbist. In shift
# both trees carry clk, and the pair stays timed as one clock.
[[mode]]
name = "func"
sdc  = ["constraints/gmel_func.sdc", "constraints/rev1_metal/gmel_link_ring.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gmel_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/gmel_mbist.sdc", "constraints/rev1_metal/gmel_link_ring.sdc"]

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
          "u_core.u_pair.idle", "u_core.u_regs.ack_toggle", "u_core.u_ring.req_toggle"]
reason = "Gray-coded FIFO pointers and drop counters, request and acknowledge toggles, and slow levels, each into a two-register synchronizer of the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_clk_rst.u_core_pipe_rst_sync.sync_q2", "u_core.u_clk_rst.u_lnk_soft_rst_sync.sync_q2"]
reason = "the chip reset and the two resets that clear the link FIFO reach each domain only through that domain's reset synchronizer"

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
from   = ["u_core.u_link_rx.line_num"]
reason = "the accepted line's number is held until the next accepted line start, and pair issue takes it with the line's first FIFO entry, which the synchronized write pointer releases"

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

# The level keeps release 1.4's final database, as make eco_rev1_metal
# rebuilds it, in every kept item, with no exception, the power grid's
# layers included. Only the wires of the trunk nets and of the signal nets
# that the router moved for them change; make metal2_masks compares the GDS
# masks of every layer other than Metal1 to Metal5 and their vias.
[frozen]
start  = "build/rev1_metal/final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: the trunk nets below the clock gates and on the report clock take the double-width rule and are routed again, and no cell is added, removed, resized or moved"

# The ECO's own goals: no cell changes in any way
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nets whose wires differ from release 1.4's: within 10% of the trial
# run's 220 (the 93 trunk nets and 127 neighbours, run record of the
# second metal revision)
[[goal]]
figure = "nets_rerouted"
max    = 242
