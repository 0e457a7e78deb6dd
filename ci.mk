# ============================================================================
# ci.mk    Checks run on every landing
# ============================================================================

CI_OUT       ?= build/ci
CI_DEF       := $(LAYOUT_OUT)/7_place_detail.def
CI_NETLIST   := $(LAYOUT_OUT)/7_place_detail.v

.PHONY: ci ci_model ci_bench ci_rev1 ci_layout ci_floorplan ci_early ci_equivalence ci_reset

# Model, bench and mutants first, and then revision 1's patched copy, as
# they need only the sources; then the layout through global placement,
# scan stitching and legalization, its own checks, the early sign-off of
# the placed design and the equivalence of its netlist, and last the reset
# sweep over the clock crossings. Cells of a global placement may still lie
# over the keep-out, so the checks read the legalized stage.
ci: ci_model ci_bench ci_rev1 ci_layout ci_floorplan ci_early ci_equivalence ci_reset

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

ci_model:
	$(PYTHON) -m unittest discover -s tests/model

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

ci_bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS) -j $(THREADS) --out $(CI_OUT)/bench

# ----------------------------------------------------------------------------
# Revision 1: model tests, release runs, bench and bad runs of the copy
# ----------------------------------------------------------------------------

ci_rev1:
	$(MAKE) --no-print-directory rev1_model rev1_vectors
	$(SIGNOFF) run signoff/gmelinite_rev1.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/rev1_bench
	$(MAKE) --no-print-directory rev1_bad REV1_BENCH_OUT=$(CI_OUT)/rev1_bench

# ----------------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------------

ci_layout: $(CI_NETLIST)

$(CI_NETLIST): $(LAYOUT_OUT)/7_place_detail.odb flow/netlist.tcl
	$(LAYOUT_ENV) NETLIST_STAGE=7_place_detail $(PNR) -no_init -exit flow/netlist.tcl \
	  > $(LAYOUT_OUT)/7_place_detail.netlist.log 2>&1 || { tail -20 $(LAYOUT_OUT)/7_place_detail.netlist.log; exit 1; }

ci_floorplan: ci_layout
	$(MAKE) --no-print-directory check_floorplan CHECK_DEF=$(CI_DEF)
	$(MAKE) --no-print-directory check_floorplan_cases

ci_early: ci_layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_DEF) -j $(THREADS) --out $(CI_OUT)/early

ci_equivalence: ci_layout
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CI_NETLIST) EQ_NAME=placed \
	  EQ_CONSTANTS="scan_en: 0, test_mode: 0"

# ----------------------------------------------------------------------------
# Resets swept over the ring handshake and the link FIFO pointers
# ----------------------------------------------------------------------------

ci_reset:
	$(MAKE) --no-print-directory -C tests/unit/reset all
