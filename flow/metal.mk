# ============================================================================
# metal.mk    Metal revision of revision 1: every clock trunk under the rule
# ============================================================================

# A metal-only ECO on revision 1's routed database. The trunk nets of every
# clock pad that lack the trunk rule get it and are routed again; no cell
# is added, removed, resized or moved, so the part keeps revision 1's
# base-layer masks. The netlist, scan chains and synthesized netlist are
# revision 1's.

REV1M_OUT     ?= build/rev1_metal
REV1M_CONFIG  := signoff/gmelinite_rev1_metal.toml
REV1M_SIGNOFF := build/signoff/gmelinite_rev1_metal
REV1M_SDC_DIR := constraints/rev1_metal

# Revision 1's routed database as make eco_rev1 rebuilds it; the stages of
# the metal revision run at the thread count of revision 1's layout
METAL_START   := $(REV1_OUT)/12_final.odb
METAL_THREADS := 4

# Words for a make of the metal revision's final files, sign-off, views
# and pin tables in its own folder
REV1M_VARS     = THREADS=$(METAL_THREADS) SYNTH_OUT=$(REV1M_OUT) LAYOUT_OUT=$(REV1M_OUT) \
                 RTL_FILES="$(REV1_RTL_FILES)" NETLIST=$(REV1M_OUT)/synth.v \
                 SDC_FILES="$(wildcard constraints/*.sdc $(REV1M_SDC_DIR)/*.sdc)" \
                 SIGNOFF_CONFIG=$(REV1M_CONFIG) SIGNOFF_OUT=$(REV1M_SIGNOFF) EM_OUT=$(REV1M_SIGNOFF) \
                 CLOCK_SPEF_DIR=$(REV1M_SIGNOFF)/parasitics CLOCK_TRUNK_PORTS="clk lnk_clk ring_clk"
REV1M_HELD     = -o $(REV1M_OUT)/synth.v -o $(REV1M_OUT)/12_final.odb

METAL_ENV     := BUILD_DIR=$(REV1M_OUT) THREADS=$(METAL_THREADS) NETLIST=$(REV1_OUT)/synth.v SDC=$(SDC) \
                 METAL_START=$(METAL_START) ROUTE_BRIDGES=$(ROUTE_BRIDGES)
METAL_WORDS   := pnr $(PNR) threads $(METAL_THREADS) start $(METAL_START)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

METAL_STAGES := metal_1_trunks metal_2_route_global metal_3_route_detail

METAL_SCRIPT_metal_1_trunks       := flow/metal_trunks.tcl
METAL_SCRIPT_metal_2_route_global := flow/metal_route_global.tcl
METAL_SCRIPT_metal_3_route_detail := flow/metal_route_detail.tcl

METAL_INPUTS_metal_1_trunks       := signoff/trunk_walk.tcl flow/settings/cts.tcl $(METAL_START)
METAL_INPUTS_metal_2_route_global := $(REV1M_OUT)/metal_1_trunks.stamp
METAL_INPUTS_metal_3_route_detail := $(ROUTE_BRIDGES) $(REV1M_OUT)/metal_2_route_global.stamp

METAL_BEFORE_metal_2_route_global := metal_1_trunks
METAL_BEFORE_metal_3_route_detail := metal_2_route_global

METAL_COMMON := flow/common.tcl flow/eco_common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
                flow/settings/route.tcl flow/settings/eco.tcl flow/settings/rev1_metal.tcl

# A make for the metal revision's own folder has the base's stage rules
# there, and leaves these out
ifneq ($(LAYOUT_OUT),$(REV1M_OUT))

define metal_stage
$(REV1M_OUT)/$(1).stamp: content_check $(METAL_COMMON) $(METAL_SCRIPT_$(1)) $(METAL_INPUTS_$(1))
	$$(call content_stamp,$(METAL_COMMON) $(METAL_SCRIPT_$(1)) $(METAL_INPUTS_$(1)),$(METAL_WORDS))

$(REV1M_OUT)/$(1).odb: $(REV1M_OUT)/$(1).stamp | $(if $(METAL_BEFORE_$(1)),$(REV1M_OUT)/$(METAL_BEFORE_$(1)).odb,$(METAL_START))
	@echo "metal: $(1)"
	@rm -f $(REV1M_OUT)/$(1).odb $(REV1M_OUT)/$(1).def
	$(METAL_ENV) $(PNR) -no_init -exit $(METAL_SCRIPT_$(1)) > $(REV1M_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(REV1M_OUT)/$(1).log; exit 1; }
	@grep -h "^metal_[a-z_]*: " $(REV1M_OUT)/$(1).log | cut -c1-200 || true
endef

$(foreach stage,$(METAL_STAGES),$(eval $(call metal_stage,$(stage))))

# The flow's final stage reads the routed database
$(REV1M_OUT)/12_final.stamp: content_check flow/common.tcl flow/final.tcl $(TIMING_INPUTS) $(REV1M_OUT)/metal_3_route_detail.stamp
	$(call content_stamp,flow/common.tcl flow/final.tcl $(TIMING_INPUTS) $(REV1M_OUT)/metal_3_route_detail.stamp,$(METAL_WORDS))

$(REV1M_OUT)/12_final.odb: $(REV1M_OUT)/12_final.stamp | $(REV1M_OUT)/metal_3_route_detail.odb
	@echo "metal: 12_final"
	@rm -f $@
	$(METAL_ENV) $(PNR) -no_init -exit flow/final.tcl > $(REV1M_OUT)/12_final.log 2>&1 \
	  || { tail -20 $(REV1M_OUT)/12_final.log; exit 1; }
	@grep -h "^final: " $(REV1M_OUT)/12_final.log

# Revision 1's synthesized netlist and scan chains, which the metal
# revision keeps, beside its layout for the checks that read them there;
# revision 1's own make writes both on its way to the start database.
$(REV1M_OUT)/synth.v $(REV1M_OUT)/scan_chains.txt: $(METAL_START)
	@mkdir -p $(@D)
	cp $(REV1_OUT)/$(@F) $@

endif

# ----------------------------------------------------------------------------
# Final files and sign-off
# ----------------------------------------------------------------------------

.PHONY: eco_rev1_metal signoff_rev1_metal

# Revision 1 is rebuilt first by its own rules; the sign-off database and
# the GDS (whose metal fill is made again from the new wires) come from the
# base's rules, made for the metal revision's folder
eco_rev1_metal: $(REV1M_OUT)/12_final.odb $(REV1M_OUT)/synth.v $(REV1M_OUT)/scan_chains.txt
	@$(MAKE) --no-print-directory $(REV1M_VARS) $(REV1M_HELD) $(REV1M_OUT)/final.odb $(REV1M_OUT)/final.gds

# The whole sign-off with the project's own checks; the frozen table
# compares the layout with revision 1's final database
signoff_rev1_metal: eco_rev1_metal
	@$(MAKE) --no-print-directory eco_rev1
	@$(MAKE) --no-print-directory signoff $(REV1M_VARS) $(REV1M_HELD)

# ----------------------------------------------------------------------------
# Hand-off views and pin tables
# ----------------------------------------------------------------------------

# They carry the parasitics and figures of the last whole sign-off run of
# the metal revision, so make signoff_rev1_metal comes first. The views and
# the pin tables read the release's func and mbist files with the metal
# revision's bound after them, as its sign-off does.
REV1M_VIEW_VARS = VIEW_SDC=$(REV1M_SDC_DIR)/gmel_func.sdc VIEW_SDC_func=$(REV1M_SDC_DIR)/gmel_func.sdc \
                  VIEW_SDC_mbist=$(REV1M_SDC_DIR)/gmel_mbist.sdc

.PHONY: views_rev1_metal check_views_rev1_metal pin_timing_rev1_metal
views_rev1_metal: eco_rev1_metal
	@$(MAKE) --no-print-directory views $(REV1M_VARS) $(REV1M_VIEW_VARS) $(REV1M_HELD)

check_views_rev1_metal: views_rev1_metal
	@$(MAKE) --no-print-directory check_views $(REV1M_VARS) $(REV1M_VIEW_VARS) $(REV1M_HELD)

pin_timing_rev1_metal: eco_rev1_metal
	@$(MAKE) --no-print-directory pin_timing $(REV1M_VARS) $(REV1M_HELD) PINS_OUT=$(REV1M_OUT)/pins \
	  PIN_SDC=$(REV1M_SDC_DIR)/gmel_func.sdc \
	  PIN_TABLES="doc/pin_timing_table_rev1_metal.rst doc/ring_chain_table_rev1_metal.rst"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the metal revision's GDS
# ----------------------------------------------------------------------------

# Left out of the level's configuration, as of the release's, since they
# take over two hours on one core; a copy with them turned on runs the DRC
# check alone on the GDS that sign-off judged
REV1M_EXTRA_CONFIG := $(REV1M_OUT)/gmelinite_rev1_metal_extra_drc.toml

.PHONY: drc_extra_rev1_metal
drc_extra_rev1_metal:
	@test -s $(REV1M_OUT)/final.gds || { echo "rev1_metal: no GDS at $(REV1M_OUT)/final.gds; run make eco_rev1_metal first"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' $(REV1M_CONFIG) > $(REV1M_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(REV1M_EXTRA_CONFIG) || { echo "rev1_metal: the copy does not turn the extra rules on"; exit 1; }
	sha256sum $(REV1M_OUT)/final.gds
	$(SIGNOFF) run $(REV1M_EXTRA_CONFIG) --only drc -j 2 --out build/signoff/gmelinite_rev1_metal_extra_drc

# ----------------------------------------------------------------------------
# Picture of the changed trunks
# ----------------------------------------------------------------------------

# The whole die with the trunk nets that the metal revision routed again,
# by the trunk stage's list: lnk_clk, ring_clk and clk each in a colour
.PHONY: metal_picture
metal_picture: $(REV1M_OUT)/final.def $(REV1M_OUT)/metal_1_trunks.odb flow/metal_picture.tcl
	@rm -f $(REV1M_OUT)/trunks.png
	QT_QPA_PLATFORM=offscreen $(METAL_ENV) PICTURE_DEF=$(REV1M_OUT)/final.def PICTURE_PNG=$(REV1M_OUT)/trunks.png \
	  PICTURE_NETS=$(REV1M_OUT)/metal_trunks.txt \
	  $(OPENROAD) -gui -no_init flow/metal_picture.tcl > $(REV1M_OUT)/metal_picture.log 2>&1
	@test -s $(REV1M_OUT)/trunks.png || { tail -5 $(REV1M_OUT)/metal_picture.log; exit 1; }
	@grep -h "^metal_picture: " $(REV1M_OUT)/metal_picture.log
	convert $(REV1M_OUT)/trunks.png -resize 800x800 -strip PNG8:runs/rev1_metal_trunks.png

# ----------------------------------------------------------------------------
# Rerouted nets and the tables before and after
# ----------------------------------------------------------------------------

METAL_MACRO_LEFS := $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
METAL_REACH       = $(shell sed -n 's/^set metal_macro_reach *//p' flow/settings/rev1_metal.tcl)

# Every net whose wires differ from revision 1's final layout, and where:
# in the clock channel between the macro columns, beside the macros, or
# elsewhere. Fails where a trunk net was not routed again.
.PHONY: metal_reroutes
metal_reroutes: $(REV1M_OUT)/final.def $(REV1_OUT)/final.def flow/metal_reroutes.py
	$(PYTHON) flow/metal_reroutes.py --before $(REV1_OUT)/final.def --after $(REV1M_OUT)/final.def \
	  --trunks $(REV1M_OUT)/metal_trunks.txt $(addprefix --lef ,$(METAL_MACRO_LEFS)) --reach $(METAL_REACH) \
	  --out $(REV1M_OUT)/metal_reroutes.txt

# Insertion, port-register skew, clock slew, clock pairs and the shift hold
# from the link and ring trees into the core, from the whole sign-off runs
# of revision 1 and of the metal revision and the clock check's logs of
# both (make check_clock_frozen writes revision 1's, make
# signoff_rev1_metal the metal revision's)
METAL_COMPARE ?= runs/rev1_metal_tables.rst

.PHONY: metal_compare
metal_compare: flow/metal_compare.py
	$(PYTHON) flow/metal_compare.py --before $(REV1_SIGNOFF) --after $(REV1M_SIGNOFF) \
	  --before-clock $(FROZEN_CLOCK_OUT)/rev1.log --after-clock $(REV1M_OUT)/check_clock.log --out $(METAL_COMPARE)

# ----------------------------------------------------------------------------
# Global-route overflow with and without the rule
# ----------------------------------------------------------------------------

# Every signal net routed globally again from revision 1's database and
# from the trunk stage's, whose trunk nets carry the rule. The start is
# tested, not made: in the metal revision's own sign-off make, revision
# 1's stage rules would take the metal revision's folder as their base.
.PHONY: metal_overflow
metal_overflow: $(REV1M_OUT)/metal_1_trunks.odb flow/metal_overflow.tcl
	@test -s $(METAL_START) || { echo "metal_overflow: no database at $(METAL_START); run make eco_rev1 first"; exit 1; }
	@mkdir -p $(REV1M_OUT)/overflow
	@for layout in revision_1:$(METAL_START) metal_revision:$(REV1M_OUT)/metal_1_trunks.odb; do \
	  name=$${layout%%:*}; database=$${layout#*:}; \
	  $(METAL_ENV) BUILD_DIR=$(REV1M_OUT)/overflow OVERFLOW_DB=$$database \
	    OVERFLOW_REPORT=$(REV1M_OUT)/overflow/$$name.rpt \
	    $(PNR) -no_init -exit flow/metal_overflow.tcl > $(REV1M_OUT)/overflow/$$name.log 2>&1 \
	    || { tail -5 $(REV1M_OUT)/overflow/$$name.log; exit 1; }; \
	  echo "$$name: $$(grep -h '^metal_overflow: .*markers' $(REV1M_OUT)/overflow/$$name.log)"; \
	done

# ----------------------------------------------------------------------------
# Masks below Metal1 and of the grid
# ----------------------------------------------------------------------------

# Every GDS layer other than Metal1 to Metal5 and Via1 to Via4 (the kit's
# layer numbers below) draws the same shapes as revision 1's GDS: the base
# layers with their Activ and GatPoly fill, the seal ring, and TopVia1 to
# TopMetal2 with the grid and its fill
METAL_FREE_LAYERS := 8 10 30 50 67 19 29 49 66

.PHONY: metal_masks
metal_masks: $(REV1M_OUT)/final.gds $(REV1_OUT)/final.gds flow/metal_masks.py
	$(KLAYOUT) -zz -r flow/metal_masks.py -rd before=$(REV1_OUT)/final.gds -rd after=$(REV1M_OUT)/final.gds \
	  -rd top=$(TOP) -rd free="$(METAL_FREE_LAYERS)" -rd threads=$(METAL_THREADS)

# ----------------------------------------------------------------------------
# Bad cases of the metal revision's own checks
# ----------------------------------------------------------------------------

# The trunk stage must stop where the walk finds other nets than the
# record's (here the 48 of the clock trunk record, from before the report
# clock's multiplexer joined the walk); the route stage must stop where a
# cell moved; the rerouted-net report must fail where a listed trunk net
# was not routed again; the mask comparison must fail where one box is
# added on Activ in the keep-out, which holds no Activ.
METAL_CASES := $(REV1M_OUT)/metal_cases

.PHONY: metal_cases
metal_cases: $(REV1M_OUT)/metal_2_route_global.odb $(REV1M_OUT)/final.def $(REV1M_OUT)/final.gds metal_reroutes
	@rm -rf $(METAL_CASES); mkdir -p $(METAL_CASES)
	@test -s $(REV1M_OUT)/metal_reroutes.txt || { echo "metal_cases: no rerouted-net report"; exit 1; }
	@if $(METAL_ENV) BUILD_DIR=$(METAL_CASES) METAL_TRUNK_EXPECTED="clk 2 lnk_clk 33 ring_clk 13" \
	     $(PNR) -no_init -exit flow/metal_trunks.tcl > $(METAL_CASES)/trunks_48.log 2>&1; then \
	  echo "metal_cases: the trunk stage passed with the counts of 48 nets"; exit 1; \
	fi
	@grep -q "the walk found clk 6, lnk_clk 33, ring_clk 13 nets without the rule" $(METAL_CASES)/trunks_48.log \
	  || { echo "metal_cases: the trunk stage failed, but not on its counts"; tail -5 $(METAL_CASES)/trunks_48.log; exit 1; }
	@echo "metal_cases: trunks_48 fails as it must: $$(grep -o 'the walk found.*' $(METAL_CASES)/trunks_48.log | head -1)"
	@cp $(REV1M_OUT)/metal_2_route_global.odb $(METAL_CASES)/
	@if $(METAL_ENV) BUILD_DIR=$(METAL_CASES) METAL_CASE_MOVE=u_core/u_clk_rst/u_lnk_mux/u_cell \
	     $(PNR) -no_init -exit flow/metal_route_detail.tcl > $(METAL_CASES)/route_move.log 2>&1; then \
	  echo "metal_cases: the route stage passed with a moved cell"; exit 1; \
	fi
	@grep -q "metal_route_detail: 1 cells changed" $(METAL_CASES)/route_move.log \
	  || { echo "metal_cases: the route stage failed, but not on the moved cell"; tail -5 $(METAL_CASES)/route_move.log; exit 1; }
	@echo "metal_cases: route_move fails as it must: $$(grep -o 'metal_route_detail: 1 cells changed.*' $(METAL_CASES)/route_move.log | cut -c1-160)"
	@sed -n 's/^  [a-z]* //p' $(REV1M_OUT)/metal_reroutes.txt > $(METAL_CASES)/rerouted.txt
	@net=$$(awk '/^NETS /{f=1; next} /^END NETS/{f=0} f && $$1 == "-" && $$2 ~ /^net[0-9]+$$/ {print $$2}' $(REV1M_OUT)/final.def \
	      | grep -vxF -f $(METAL_CASES)/rerouted.txt | head -1); \
	  test -n "$$net" || { echo "metal_cases: no net left unrouted for the case"; exit 1; }; \
	  { cat $(REV1M_OUT)/metal_trunks.txt; echo "clk $$net"; } > $(METAL_CASES)/trunks_extra.txt; \
	  if $(PYTHON) flow/metal_reroutes.py --before $(REV1_OUT)/final.def --after $(REV1M_OUT)/final.def \
	       --trunks $(METAL_CASES)/trunks_extra.txt $(addprefix --lef ,$(METAL_MACRO_LEFS)) --reach $(METAL_REACH) \
	       --out $(METAL_CASES)/reroutes_extra.txt > $(METAL_CASES)/reroutes_extra.log 2>&1; then \
	    echo "metal_cases: the rerouted-net report passed with $$net listed as a trunk net"; exit 1; \
	  fi; \
	  grep -q "1 trunk nets were not routed again: \['$$net'\]" $(METAL_CASES)/reroutes_extra.log \
	    || { echo "metal_cases: the rerouted-net report failed otherwise"; tail -3 $(METAL_CASES)/reroutes_extra.log; exit 1; }; \
	  echo "metal_cases: reroutes_extra fails as it must: $$(grep 'not routed again' $(METAL_CASES)/reroutes_extra.log)"
	@if $(KLAYOUT) -zz -r flow/metal_masks.py -rd before=$(REV1_OUT)/final.gds -rd after=$(REV1M_OUT)/final.gds \
	     -rd top=$(TOP) -rd free="$(METAL_FREE_LAYERS)" -rd threads=$(METAL_THREADS) -rd case_layer=1/0 \
	     -rd case_at="$$(awk '$$1 == "keepout" { print ($$2 + $$4) / 2, ($$3 + $$5) / 2 }' $(REV1M_OUT)/final.geometry)" \
	     > $(METAL_CASES)/masks_activ.log 2>&1; then \
	  echo "metal_cases: the mask comparison passed with a box added on Activ"; exit 1; \
	fi
	@grep -q "metal_masks: FAIL: 1/0 " $(METAL_CASES)/masks_activ.log \
	  || { echo "metal_cases: the mask comparison failed otherwise"; tail -3 $(METAL_CASES)/masks_activ.log; exit 1; }
	@echo "metal_cases: masks_activ fails as it must: $$(grep 'metal_masks: FAIL' $(METAL_CASES)/masks_activ.log)"

# The metal revision's whole sign-off runs these as its own checks, beside
# the release's
SIGNOFF_CHECKS += $(if $(filter $(REV1M_OUT),$(LAYOUT_OUT)),metal_overflow metal_reroutes metal_masks metal_cases)
