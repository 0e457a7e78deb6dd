# ============================================================================
# g2.mk    Speed grade 2 of revision 1, synthesis to sign-off
# ============================================================================

G2_OUT      ?= build/g2
G2_CONFIG   := signoff/gmelinite_g2.toml
G2_SIGNOFF  := build/signoff/gmelinite_g2
G2_SDC_DIR  := constraints/g2
G2_SDC      := $(G2_SDC_DIR)/gmel_func.sdc

# Layouts repeat exactly only at a fixed thread count: the grade's is 8,
# and release 1.0's, whose database the grade is compared with, stays 4
G2_THREADS      := 8
RELEASE_THREADS := 4
G2_JOBS         ?= 8

# Words for a make of the grade's own synthesis, layout and sign-off. The
# grade implements revision 1, so its RTL is the patched copy.
G2_VARS      = THREADS=$(G2_THREADS) SIGNOFF_JOBS=$(G2_JOBS) SYNTH_OUT=$(G2_OUT) LAYOUT_OUT=$(G2_OUT) RTL_FILES="$(REV1_RTL_FILES)" \
               SYNTH_SDC=$(G2_SDC) SDC=$(G2_SDC) SDC_FILES="$(wildcard $(G2_SDC_DIR)/*.sdc constraints/gmel_common.sdc)" \
               GRADE=g2 SIGNOFF_CONFIG=$(G2_CONFIG) SIGNOFF_OUT=$(G2_SIGNOFF) EM_OUT=$(G2_SIGNOFF) \
               CLOCK_SPEF_DIR=$(G2_SIGNOFF)/parasitics CLOCK_TRUNK_PORTS="clk lnk_clk ring_clk"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: g2_synth
g2_synth: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory synth $(G2_VARS)

# ----------------------------------------------------------------------------
# Layout stages and checks of the grade
# ----------------------------------------------------------------------------

G2_TARGETS := floorplan pads macros scan_swap pdn place_global scan_stitch place_detail place cts route_global \
              fill route_detail final final_odb gds check_clock check_floorplan check_ring_drc scan_sim xprop check_em early \
              final_timing final_correlation

.PHONY: $(addprefix g2_,$(G2_TARGETS)) signoff_g2
$(addprefix g2_,$(G2_TARGETS)): g2_%: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory $* $(G2_VARS)

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------

# The frozen table compares the grade's ports, pads and outline with
# release 1.0's final database, which the release's own stages build
.PHONY: signoff_g2
signoff_g2: $(REV1_OUT)/design.json $(G2_OUT)/design.json
	@$(MAKE) --no-print-directory final_odb THREADS=$(RELEASE_THREADS)
	@$(MAKE) --no-print-directory signoff $(G2_VARS)

# ----------------------------------------------------------------------------
# Hand-off views of the grade
# ----------------------------------------------------------------------------

# They carry the parasitics and figures of the grade's last whole sign-off
# run, so make signoff_g2 comes first
G2_VIEW_VARS = VIEW_SDC=$(G2_SDC) VIEW_SDC_func=$(G2_SDC_DIR)/gmel_func.sdc \
               VIEW_SDC_shift=$(G2_SDC_DIR)/gmel_shift.sdc VIEW_SDC_mbist=$(G2_SDC_DIR)/gmel_mbist.sdc

.PHONY: views_g2 check_views_g2
views_g2: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory views $(G2_VARS) $(G2_VIEW_VARS)

check_views_g2: views_g2
	@$(MAKE) --no-print-directory check_views $(G2_VARS) $(G2_VIEW_VARS)

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the grade's GDS
# ----------------------------------------------------------------------------

# The grade's configuration leaves them out, as the release's does, since
# they take over an hour and a half on one core. A copy with them turned on
# runs the DRC check alone on the GDS that sign-off judged.
G2_EXTRA_CONFIG := $(G2_OUT)/gmelinite_g2_extra_drc.toml

.PHONY: drc_extra_g2
drc_extra_g2:
	@test -s $(G2_OUT)/final.gds || { echo "g2: no GDS at $(G2_OUT)/final.gds; run make signoff_g2 first"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' $(G2_CONFIG) > $(G2_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(G2_EXTRA_CONFIG) || { echo "g2: the copy does not turn the extra rules on"; exit 1; }
	sha256sum $(G2_OUT)/final.gds
	$(SIGNOFF) run $(G2_EXTRA_CONFIG) --only drc -j 2 --out build/signoff/gmelinite_g2_extra_drc

# ----------------------------------------------------------------------------
# Picture of the grade's routed layout
# ----------------------------------------------------------------------------

.PHONY: g2_picture
g2_picture: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory doc_picture $(G2_VARS) DOC_PICTURE=doc/layout_g2.png

# ----------------------------------------------------------------------------
# Link input demand against sign-off
# ----------------------------------------------------------------------------

# One session a mode and corner times the 25 link capture registers on the
# layout with sign-off's parasitics of that corner, and fails when a setup
# or hold slack differs from sign-off's table of the same run by more than
# the tolerance in flow/settings/demand.tcl. The layout tool reads its own
# database, since it cannot read final.odb, which OpenROAD writes.
DEMAND_TOOL     ?= $(PNR)
DEMAND_DB       ?= $(G2_OUT)/12_final.odb
DEMAND_SPEF_DIR ?= $(G2_SIGNOFF)/parasitics
DEMAND_SIGNOFF  ?= $(G2_SIGNOFF)
DEMAND_DIR      ?= $(G2_OUT)/demand
DEMAND_THREADS  ?= 2
DEMAND_RUNS     := slow_1p08V_125C/func slow_1p08V_125C/mbist typ_1p20V_25C/func typ_1p20V_25C/mbist \
                   fast_1p32V_m40C/func fast_1p32V_m40C/mbist fast_1p32V_m40C/shift

LINK_BITS := 0 1 2 3 4 5 6 7 8 9 10 11
LINK_ENDS := $(foreach bit,$(LINK_BITS),u_core/u_link_rx/dark_q[$(bit)]$$_DFF_PN0_/D \
               u_core/u_link_rx/scat_q[$(bit)]$$_DFF_PN0_/D) u_core/u_link_rx/lval_q$$_DFF_PN1_/D

.PHONY: demand_correlation
demand_correlation:
	@mkdir -p $(DEMAND_DIR)
	@rm -f $(DEMAND_DIR)/*.txt* $(DEMAND_DIR)/*.log
	@status=0; \
	for run in $(DEMAND_RUNS); do \
	  corner=$${run%/*}; mode=$${run#*/}; name=$(DEMAND_DIR)/$${corner}_$$mode; \
	  BUILD_DIR=$(DEMAND_DIR) THREADS=$(DEMAND_THREADS) GRADE=g2 DEMAND_CORNER=$$corner \
	    DEMAND_MODES="$$mode $(G2_SDC_DIR)/gmel_$$mode.sdc" DEMAND_ENDS='$(LINK_ENDS)' DEMAND_OUT=$$name.txt \
	    DEMAND_DB=$(DEMAND_DB) DEMAND_SPEF=$(if $(DEMAND_SPEF_DIR),$(DEMAND_SPEF_DIR)/$$corner.spef) \
	    DEMAND_SIGNOFF=$(DEMAND_SIGNOFF) $(DEMAND_TOOL) -no_init -exit flow/hold_demand.tcl > $$name.log 2>&1 \
	    || status=1; \
	  grep -h "^hold_demand: \(worst\|FAIL\)" $$name.log || { tail -3 $$name.log; status=1; }; \
	done; \
	awk 'FNR > 1 || NR == 1' $(DEMAND_DIR)/*.txt.signoff > $(DEMAND_DIR)/correlation.txt 2>/dev/null; \
	awk 'NR > 1 && $$7 != "missing" { d = $$7 < 0 ? -$$7 : $$7; if (d > worst) worst = d } \
	     END { printf "demand_correlation: worst difference %.3f ns over %d rows\n", worst, (NR > 1 ? NR - 1 : 0) }' \
	  $(DEMAND_DIR)/correlation.txt; \
	if [ $$status -ne 0 ]; then echo "demand_correlation: FAIL, see $(DEMAND_DIR)"; exit 1; fi; \
	echo "demand_correlation: PASS, table in $(DEMAND_DIR)/correlation.txt"

# ----------------------------------------------------------------------------
# Final timing against sign-off
# ----------------------------------------------------------------------------

# The layout tool's own extraction read the link inputs and SRAM reads up
# to 0.12 ns away from sign-off, so the final database is extracted again
# with OpenROAD, as sign-off extracts it, and timed on sign-off's Liberty.
# The comparison fails where a link input or SRAM read slack differs from
# sign-off's last whole run by more than 0.02 ns.
FINAL_TIMING_INPUTS := flow/final_timing.tcl flow/final_paths.tcl flow/settings/demand.tcl flow/settings/cts.tcl \
                       flow/common.tcl $(GRADE_SETTINGS) $(SDC_FILES)

$(LAYOUT_OUT)/final_nominal.spef: $(LAYOUT_OUT)/final.odb flow/final_extract.tcl
	@rm -f $@
	$(LAYOUT_ENV) $(OPENROAD) -no_init -exit flow/final_extract.tcl > $(LAYOUT_OUT)/final_extract.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/final_extract.log; exit 1; }
	@grep -h "^final_extract: " $(LAYOUT_OUT)/final_extract.log

$(LAYOUT_OUT)/final.paths.tsv: $(LAYOUT_OUT)/final_nominal.spef $(LAYOUT_OUT)/12_final.odb $(FINAL_TIMING_INPUTS)
	@rm -f $@
	$(LAYOUT_ENV) $(PNR) -no_init -exit flow/final_timing.tcl > $(LAYOUT_OUT)/final_timing.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/final_timing.log; exit 1; }
	@grep -h "^final_paths: " $(LAYOUT_OUT)/final_timing.log

.PHONY: final_timing final_correlation final_correlation_cases
final_timing: $(LAYOUT_OUT)/final.paths.tsv

final_correlation: $(LAYOUT_OUT)/final.paths.tsv flow/final_correlation.py
	@$(PYTHON) flow/final_correlation.py $(LAYOUT_OUT)/final.paths.tsv $(SIGNOFF_OUT)/timing \
	  > $(LAYOUT_OUT)/final_correlation.txt; status=$$?; cat $(LAYOUT_OUT)/final_correlation.txt; exit $$status

# Each case must fail the comparison with the message that it names
final_correlation_cases: flow/final_correlation.py
	@log=$$(mktemp); \
	for case in tests/cases/correlation/*/; do \
	  name=$$(basename $$case); \
	  expect=$$(cat $$case/expect); \
	  if $(PYTHON) flow/final_correlation.py $$case/paths.tsv $$case/signoff > $$log 2>&1; then \
	    echo "final_correlation: case $$name passed"; rm -f $$log; exit 1; \
	  fi; \
	  grep -qF -- "$$expect" $$log \
	    || { echo "final_correlation: case $$name failed otherwise"; cat $$log; rm -f $$log; exit 1; }; \
	  echo "final_correlation: case $$name fails as it must: $$expect"; \
	done; \
	rm -f $$log

# The grade's sign-off compares its final timing as one of its own checks
SIGNOFF_CHECKS += $(if $(filter g2,$(GRADE)),final_correlation)

# ----------------------------------------------------------------------------
# Pin timing of the grade
# ----------------------------------------------------------------------------

.PHONY: pin_timing_g2
pin_timing_g2: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory pin_timing $(G2_VARS) PIN_SDC=$(G2_SDC) PINS_OUT=$(G2_OUT)/pins \
	  PIN_TABLES="doc/pin_timing_table_g2.rst doc/ring_chain_table_g2.rst"
