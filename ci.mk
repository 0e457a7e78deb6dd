# ============================================================================
# ci.mk    Checks run on every landing
# ============================================================================

CI_OUT       ?= build/ci
CI_DEF       := $(LAYOUT_OUT)/7_place_detail.def
CI_NETLIST   := $(LAYOUT_OUT)/7_place_detail.v

.PHONY: ci ci_model ci_bench ci_rev1 ci_rev2 ci_rev3 ci_g2 ci_layout ci_floorplan ci_early ci_equivalence ci_reset

# Model, bench and mutants first, and then the patched copies of revisions
# 1 and 2, as they need only the sources; then the layout through global
# placement, scan stitching and legalization, its own checks, the early
# sign-off of the placed design and the equivalence of its netlist, the
# reset sweep over the clock crossings, and speed grade 2 and revision 3
# through placement. Cells of a global placement may still lie over the
# keep-out, so the checks read the legalized stage.
ci: ci_model ci_bench ci_rev1 ci_layout ci_floorplan ci_early ci_equivalence ci_reset ci_g2 ci_rev2 ci_rev3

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
# Revision 1: model tests and release runs of the copy
# ----------------------------------------------------------------------------

# Revision 1's RTL is laid out by speed grade 2, whose bench and bad runs
# below run it at the grade's periods
ci_rev1:
	$(MAKE) --no-print-directory rev1_model rev1_vectors

# ----------------------------------------------------------------------------
# Speed grade 2: vectors, bench and bad runs, placement, equivalence of the
# placed netlist with the patched RTL, and early sign-off
# ----------------------------------------------------------------------------

# The utilization ceiling of the grade must fail on the release's placed
# layout once the ceiling is set below it
ci_g2: ci_layout
	$(MAKE) --no-print-directory g2_sources g2_vectors
	$(MAKE) --no-print-directory g2_bench G2_BENCH_OUT=$(CI_OUT)/g2_bench
	$(MAKE) --no-print-directory g2_bad G2_BENCH_OUT=$(CI_OUT)/g2_bench
	$(MAKE) --no-print-directory final_correlation_cases
	$(MAKE) --no-print-directory ci_layout ci_equivalence $(G2_VARS)
	$(MAKE) --no-print-directory g2_check_floorplan CHECK_DEF=$(G2_OUT)/7_place_detail.def
	@if $(MAKE) --no-print-directory g2_check_floorplan CHECK_DEF=$(CI_DEF) UTILIZATION_MAX=0.40 \
	     > $(CI_OUT)/g2_ceiling_case.log 2>&1; then \
	  echo "ci: the release's layout passed a ceiling of 40%"; exit 1; \
	fi
	@grep -q "^FAIL utilization ceiling" $(CI_OUT)/g2_ceiling_case.log \
	  || { echo "ci: the ceiling case failed otherwise"; tail -5 $(CI_OUT)/g2_ceiling_case.log; exit 1; }
	@echo "ci: ceiling case fails as it must: $$(grep -m1 '^FAIL utilization ceiling' $(CI_OUT)/g2_ceiling_case.log)"
	$(SIGNOFF) run $(G2_CONFIG) --early $(G2_OUT)/7_place_detail.def -j $(THREADS) --out $(CI_OUT)/g2_early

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

# ----------------------------------------------------------------------------
# Revision 2: model tests, bench and bad runs of the copy
# ----------------------------------------------------------------------------

# Revision 1's bench runs revision 2's coincidence run, which must fail on
# it. Revision 3 is laid out from revision 2's sources, so revision 2 is
# not placed.
ci_rev2: ci_rev1
	$(MAKE) --no-print-directory rev2_model
	$(MAKE) --no-print-directory rev2_bench REV2_BENCH_OUT=$(CI_OUT)/rev2_bench
	$(MAKE) --no-print-directory rev2_bad REV2_BENCH_OUT=$(CI_OUT)/rev2_bench
	$(SIGNOFF) run signoff/gmelinite_rev1.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/rev1_bench
	$(MAKE) --no-print-directory rev2_before_cases REV1_BENCH_OUT=$(CI_OUT)/rev1_bench

# ----------------------------------------------------------------------------
# Revision 3: model tests, bench and bad runs of the copy, placement, its
# checks, equivalence of the placed netlist and early sign-off
# ----------------------------------------------------------------------------

# Revision 2's bench runs revision 3's lost-line run, which must fail on it,
# and the unit benches run on revision 3's copy

ci_rev3: ci_rev2
	$(MAKE) --no-print-directory rev3_model
	$(MAKE) --no-print-directory rev3_bench REV3_BENCH_OUT=$(CI_OUT)/rev3_bench
	$(MAKE) --no-print-directory rev3_bad REV3_BENCH_OUT=$(CI_OUT)/rev3_bench
	$(MAKE) --no-print-directory rev3_before_cases REV2_BENCH_OUT=$(CI_OUT)/rev2_bench
	$(MAKE) --no-print-directory rev3_units
	$(MAKE) --no-print-directory ci_layout ci_equivalence $(REV3_VARS)
	$(MAKE) --no-print-directory check_floorplan $(REV3_VARS) CHECK_DEF=$(REV3_OUT)/7_place_detail.def
	$(SIGNOFF) run $(REV3_CONFIG) --early $(REV3_OUT)/7_place_detail.def -j $(THREADS) --out $(CI_OUT)/rev3_early
