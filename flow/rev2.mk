# ============================================================================
# rev2.mk    Revision 2, synthesis to sign-off
# ============================================================================

REV2_CONFIG   := signoff/gmelinite_rev2.toml
SIGNOFF_CONFIG_BASE := signoff/gmelinite.toml
REV2_SIGNOFF  := build/signoff/gmelinite_rev2
REV2_SDC      := $(REV2_SDC_DIR)/gmel_func.sdc

# Layouts repeat exactly only at a fixed thread count
REV2_THREADS  := 8
REV2_JOBS     ?= 8

# Words for a make of revision 2's own synthesis, layout and sign-off. Its
# settings folder sets the trunk walk through the clock gates.
REV2_VARS     = THREADS=$(REV2_THREADS) SIGNOFF_JOBS=$(REV2_JOBS) SYNTH_OUT=$(REV2_OUT) LAYOUT_OUT=$(REV2_OUT) \
                RTL_FILES="$(REV2_RTL_FILES)" SYNTH_SDC=$(REV2_SDC) SDC=$(REV2_SDC) \
                SDC_FILES="$(wildcard $(REV2_SDC_DIR)/*.sdc constraints/gmel_common.sdc constraints/gmel_shift.sdc)" \
                GRADE=rev2 SIGNOFF_CONFIG=$(REV2_CONFIG) SIGNOFF_OUT=$(REV2_SIGNOFF) EM_OUT=$(REV2_SIGNOFF) \
                CLOCK_SPEF_DIR=$(REV2_SIGNOFF)/parasitics CLOCK_TRUNK_PORTS="clk lnk_clk ring_clk" \
                CLOCK_TRUNK_SETTINGS=flow/settings/rev2/cts.tcl ROUTE_NETS=1

# ----------------------------------------------------------------------------
# Synthesis, layout stages and checks
# ----------------------------------------------------------------------------

REV2_TARGETS := synth floorplan pads macros scan_swap pdn place_global scan_stitch place_detail place cts route_global \
                fill route_detail final final_odb gds check_clock check_clock_cases check_floorplan scan_sim xprop \
                check_em early final_timing final_correlation ci_layout ci_equivalence signoff

.PHONY: $(addprefix rev2_,$(REV2_TARGETS)) signoff_rev2
$(addprefix rev2_,$(REV2_TARGETS)): rev2_%: $(REV2_OUT)/design.json
	@$(MAKE) --no-print-directory $* $(REV2_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off, then the case of the reset crossing entries on
# release 1.0's layout, which is built first at its own thread count
signoff_rev2: $(REV2_OUT)/design.json
	@$(MAKE) --no-print-directory final_odb THREADS=$(RELEASE_THREADS)
	@status=0; \
	$(MAKE) --no-print-directory signoff $(REV2_VARS) || status=1; \
	$(MAKE) --no-print-directory rev2_crossing_case || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset crossing entries on release 1.0
# ----------------------------------------------------------------------------

# Revision 2's reset entries name the chip reset and the core reset's one
# capture register. Release 1.0, whose soft resets clear the link FIFO's far
# side at once, must fail the crossing check with them, on the crossings
# into the two FIFO reset synchronizers.
REV2_CROSSING_CASE := build/rev2_crossing_case

.PHONY: rev2_crossing_case
rev2_crossing_case:
	@test -s build/gmelinite/final.odb || { echo "rev2_crossing_case: no release 1.0 layout; run make final_odb"; exit 1; }
	@rm -rf $(REV2_CROSSING_CASE)
	$(PYTHON) tests/cases/crossings/make_case.py --base $(SIGNOFF_CONFIG_BASE) --entries $(REV2_CONFIG) \
	  --out $(REV2_CROSSING_CASE)/gmelinite_reset_case.toml
	@if $(SIGNOFF) run $(REV2_CROSSING_CASE)/gmelinite_reset_case.toml --only crossings -j 2 \
	     --out $(REV2_CROSSING_CASE)/signoff > $(REV2_CROSSING_CASE)/signoff.log 2>&1; then \
	  echo "rev2_crossing_case: release 1.0 passed the crossing check"; exit 1; \
	fi
	@for register in u_fifo_wr_rst_sync u_fifo_rd_rst_sync; do \
	  grep "fail unlisted/func: " $(REV2_CROSSING_CASE)/signoff.log | grep -q "u_core.u_clk_rst.$$register.sync_q2" \
	    || { echo "rev2_crossing_case: the check failed, but not on $$register"; tail -5 $(REV2_CROSSING_CASE)/signoff.log; exit 1; }; \
	done
	@echo "rev2_crossing_case: release 1.0 fails as it must: $$(grep -m1 -o 'fail unlisted/func: [0-9]* crossings with no \[\[crossing\]\] entry' $(REV2_CROSSING_CASE)/signoff.log), into u_fifo_wr_rst_sync and u_fifo_rd_rst_sync"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# They carry the parasitics and figures of the level's last whole sign-off
# run, so make signoff_rev2 comes first
REV2_MODES     := $(REV2_SDC_DIR)/modes
REV2_VIEW_VARS = VIEW_SDC=$(REV2_MODES)/gmel_func.sdc VIEW_SDC_func=$(REV2_MODES)/gmel_func.sdc \
                 VIEW_SDC_shift=$(REV2_MODES)/gmel_shift.sdc VIEW_SDC_mbist=$(REV2_MODES)/gmel_mbist.sdc

.PHONY: views_rev2 check_views_rev2 pin_timing_rev2
views_rev2: $(REV2_OUT)/design.json
	@$(MAKE) --no-print-directory views $(REV2_VARS) $(REV2_VIEW_VARS)

check_views_rev2: views_rev2
	@$(MAKE) --no-print-directory check_views $(REV2_VARS) $(REV2_VIEW_VARS)

# Timing at the pins and the ring chain, from the same sign-off run
pin_timing_rev2: $(REV2_OUT)/design.json
	@$(MAKE) --no-print-directory pin_timing $(REV2_VARS) PINS_OUT=$(REV2_OUT)/pins PIN_SDC=$(REV2_MODES)/gmel_func.sdc \
	  PIN_TABLES="doc/pin_timing_table_rev2.rst doc/ring_chain_table_rev2.rst"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the level's GDS
# ----------------------------------------------------------------------------

REV2_EXTRA_CONFIG := $(REV2_OUT)/gmelinite_rev2_extra_drc.toml

.PHONY: drc_extra_rev2
drc_extra_rev2:
	@test -s $(REV2_OUT)/final.gds || { echo "rev2: no GDS at $(REV2_OUT)/final.gds; run make signoff_rev2 first"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' $(REV2_CONFIG) > $(REV2_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(REV2_EXTRA_CONFIG) || { echo "rev2: the copy does not turn the extra rules on"; exit 1; }
	sha256sum $(REV2_OUT)/final.gds
	$(SIGNOFF) run $(REV2_EXTRA_CONFIG) --only drc -j 2 --out build/signoff/gmelinite_rev2_extra_drc

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------

.PHONY: rev2_picture
rev2_picture: $(REV2_OUT)/design.json
	@$(MAKE) --no-print-directory doc_picture $(REV2_VARS) DOC_PICTURE=doc/layout_rev2.png
