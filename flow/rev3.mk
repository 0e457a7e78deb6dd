# ============================================================================
# rev3.mk    Revision 3, synthesis to sign-off
# ============================================================================

REV3_CONFIG   := signoff/gmelinite_rev3.toml
SIGNOFF_CONFIG_BASE := signoff/gmelinite.toml
REV3_SIGNOFF  := build/signoff/gmelinite_rev3
REV3_SDC      := $(REV3_SDC_DIR)/gmel_func.sdc

# Layouts repeat exactly only at a fixed thread count
REV3_THREADS  := 8
REV3_JOBS     ?= 8

# Words for a make of revision 3's own synthesis, layout and sign-off. Its
# settings folder sets the trunk walk through the clock gates.
REV3_VARS     = THREADS=$(REV3_THREADS) SIGNOFF_JOBS=$(REV3_JOBS) SYNTH_OUT=$(REV3_OUT) LAYOUT_OUT=$(REV3_OUT) \
                RTL_FILES="$(REV3_RTL_FILES)" SYNTH_SDC=$(REV3_SDC) SDC=$(REV3_SDC) \
                SDC_FILES="$(wildcard $(REV3_SDC_DIR)/*.sdc constraints/gmel_common.sdc constraints/gmel_shift.sdc)" \
                GRADE=rev3 SIGNOFF_CONFIG=$(REV3_CONFIG) SIGNOFF_OUT=$(REV3_SIGNOFF) EM_OUT=$(REV3_SIGNOFF) \
                CLOCK_SPEF_DIR=$(REV3_SIGNOFF)/parasitics CLOCK_TRUNK_PORTS="clk lnk_clk ring_clk" \
                CLOCK_TRUNK_SETTINGS=flow/settings/rev3/cts.tcl ROUTE_NETS=1

# ----------------------------------------------------------------------------
# Synthesis, layout stages and checks
# ----------------------------------------------------------------------------

REV3_TARGETS := synth floorplan pads macros scan_swap pdn place_global scan_stitch place_detail place cts route_global \
                fill route_detail final final_odb gds check_clock check_clock_cases check_floorplan check_ring_drc scan_sim xprop \
                check_em early final_timing final_correlation ci_layout ci_equivalence signoff

.PHONY: $(addprefix rev3_,$(REV3_TARGETS)) signoff_rev3
$(addprefix rev3_,$(REV3_TARGETS)): rev3_%: $(REV3_OUT)/design.json
	@$(MAKE) --no-print-directory $* $(REV3_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off, then the case of the reset crossing entries on
# release 1.0's layout, which is built first at its own thread count
signoff_rev3: $(REV3_OUT)/design.json
	@$(MAKE) --no-print-directory final_odb THREADS=$(RELEASE_THREADS)
	@status=0; \
	$(MAKE) --no-print-directory signoff $(REV3_VARS) || status=1; \
	$(MAKE) --no-print-directory rev3_crossing_case || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset crossing entries on release 1.0
# ----------------------------------------------------------------------------

# Revision 3's reset entries name the chip reset and the core reset's one
# capture register. Release 1.0, whose soft resets clear the link FIFO's far
# side at once, must fail the crossing check with them, on the crossings
# into the two FIFO reset synchronizers.
REV3_CROSSING_CASE := build/rev3_crossing_case

.PHONY: rev3_crossing_case
rev3_crossing_case:
	@test -s build/gmelinite/final.odb || { echo "rev3_crossing_case: no release 1.0 layout; run make final_odb"; exit 1; }
	@rm -rf $(REV3_CROSSING_CASE)
	$(PYTHON) tests/cases/crossings/make_case.py --base $(SIGNOFF_CONFIG_BASE) --entries $(REV3_CONFIG) \
	  --out $(REV3_CROSSING_CASE)/gmelinite_reset_case.toml
	@if $(SIGNOFF) run $(REV3_CROSSING_CASE)/gmelinite_reset_case.toml --only crossings -j 2 \
	     --out $(REV3_CROSSING_CASE)/signoff > $(REV3_CROSSING_CASE)/signoff.log 2>&1; then \
	  echo "rev3_crossing_case: release 1.0 passed the crossing check"; exit 1; \
	fi
	@for register in u_fifo_wr_rst_sync u_fifo_rd_rst_sync; do \
	  grep "fail unlisted/func: " $(REV3_CROSSING_CASE)/signoff.log | grep -q "u_core.u_clk_rst.$$register.sync_q2" \
	    || { echo "rev3_crossing_case: the check failed, but not on $$register"; tail -5 $(REV3_CROSSING_CASE)/signoff.log; exit 1; }; \
	done
	@echo "rev3_crossing_case: release 1.0 fails as it must: $$(grep -m1 -o 'fail unlisted/func: [0-9]* crossings with no \[\[crossing\]\] entry' $(REV3_CROSSING_CASE)/signoff.log), into u_fifo_wr_rst_sync and u_fifo_rd_rst_sync"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# They carry the parasitics and figures of the level's last whole sign-off
# run, so make signoff_rev3 comes first
REV3_MODES     := $(REV3_SDC_DIR)/modes
REV3_VIEW_VARS = VIEW_SDC=$(REV3_MODES)/gmel_func.sdc VIEW_SDC_func=$(REV3_MODES)/gmel_func.sdc \
                 VIEW_SDC_shift=$(REV3_MODES)/gmel_shift.sdc VIEW_SDC_mbist=$(REV3_MODES)/gmel_mbist.sdc

.PHONY: views_rev3 check_views_rev3 pin_timing_rev3
views_rev3: $(REV3_OUT)/design.json
	@$(MAKE) --no-print-directory views $(REV3_VARS) $(REV3_VIEW_VARS)

check_views_rev3: views_rev3
	@$(MAKE) --no-print-directory check_views $(REV3_VARS) $(REV3_VIEW_VARS)

# Timing at the pins and the ring chain, from the same sign-off run
pin_timing_rev3: $(REV3_OUT)/design.json
	@$(MAKE) --no-print-directory pin_timing $(REV3_VARS) PINS_OUT=$(REV3_OUT)/pins PIN_SDC=$(REV3_MODES)/gmel_func.sdc \
	  PIN_TABLES="doc/pin_timing_table_rev3.rst doc/ring_chain_table_rev3.rst"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the level's GDS
# ----------------------------------------------------------------------------

REV3_EXTRA_CONFIG := $(REV3_OUT)/gmelinite_rev3_extra_drc.toml

# The deck's extra rules run on one core. In release 1.7's run they had not
# ended when sign-off's time-out of 180 minutes (patience 3) stopped them,
# where release 1.6's GDS had taken 97 minutes in all on another machine,
# so the copy triples the patience once more.
REV3_EXTRA_PATIENCE := 9

.PHONY: drc_extra_rev3
drc_extra_rev3:
	@test -s $(REV3_OUT)/final.gds || { echo "rev3: no GDS at $(REV3_OUT)/final.gds; run make signoff_rev3 first"; exit 1; }
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e 's/^include = .*/&\npatience = $(REV3_EXTRA_PATIENCE)/' $(REV3_CONFIG) > $(REV3_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(REV3_EXTRA_CONFIG) || { echo "rev3: the copy does not turn the extra rules on"; exit 1; }
	@grep -q '^patience = $(REV3_EXTRA_PATIENCE)$$' $(REV3_EXTRA_CONFIG) || { echo "rev3: the copy does not set the patience"; exit 1; }
	sha256sum $(REV3_OUT)/final.gds
	$(SIGNOFF) run $(REV3_EXTRA_CONFIG) --only drc -j 2 --out build/signoff/gmelinite_rev3_extra_drc

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------

.PHONY: rev3_picture
rev3_picture: $(REV3_OUT)/design.json
	@$(MAKE) --no-print-directory doc_picture $(REV3_VARS) DOC_PICTURE=doc/layout_rev3.png
