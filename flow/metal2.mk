# ============================================================================
# metal2.mk    Trunk probe and the second metal revision
# ============================================================================

# The trunk walk through the clock gates is turned on by the second metal
# revision's own settings. The probe runs it on copies of the released
# final databases; the second metal revision gives the trunk rule to every
# trunk net below the gates and on the report clock that release 1.4 left
# at the default width, in metal alone.

METAL2_SETTINGS := flow/settings/rev1_metal2.tcl

# ----------------------------------------------------------------------------
# Probe of the released layouts
# ----------------------------------------------------------------------------

PROBE_OUT      := build/trunk_probe
PROBE_RELEASES := release_1_0:$(SYNTH_OUT)/final.odb:release release_1_1:$(REV1_OUT)/final.odb:rev1 \
                  release_1_3:$(G2_OUT)/final.odb:rev1 release_1_4:$(REV1M_OUT)/final.odb:rev1
PROBE_TABLES   ?= runs/trunk_probe_tables.rst
GATE_MASTERS    = $(shell sed -n 's/^set trunk_gate_masters *//p' $(METAL2_SETTINGS) | tr -d '{}')

# The clock gates that the RTL places, by its flat elaboration: release
# 1.0's sources and revision 1's patched copy
$(PROBE_OUT)/rtl_release.sv: $(RTL_FILES) tools/tools.mk
	$(call rtl_elaboration,$(RTL_FILES))

$(PROBE_OUT)/rtl_rev1.sv: $(REV1_OUT)/design.json tools/tools.mk
	$(call rtl_elaboration,$(REV1_RTL_FILES))

$(PROBE_OUT)/rtl_%_gates.txt: $(PROBE_OUT)/rtl_%.sv $(METAL2_SETTINGS)
	awk -v masters="$(GATE_MASTERS)" 'BEGIN { split(masters, list, " "); for (i in list) gate[list[i]] = 1 } \
	  $$1 in gate { sub(/^\\/, "", $$2); print $$2 }' $< > $@
	@test -s $@ || { echo "trunk_probe: the elaboration of $* has no clock gate"; exit 1; }
	@echo "trunk_probe: the RTL of $* places $$(wc -l < $@) clock gates"

# Every release's final database is built by its own rules first, and the
# probe reads a copy of each
.PHONY: trunk_probe trunk_probe_report
trunk_probe:
	@$(MAKE) --no-print-directory final_odb
	@$(MAKE) --no-print-directory eco_rev1_metal
	@$(MAKE) --no-print-directory eco_rev1
	@$(MAKE) --no-print-directory g2_final_odb
	@$(MAKE) --no-print-directory trunk_probe_report

trunk_probe_report: $(PROBE_OUT)/rtl_release_gates.txt $(PROBE_OUT)/rtl_rev1_gates.txt flow/trunk_probe.tcl \
                    signoff/trunk_walk.tcl $(METAL2_SETTINGS) flow/trunk_probe_tables.py
	@for item in $(PROBE_RELEASES); do \
	  name=$${item%%:*}; rest=$${item#*:}; database=$${rest%%:*}; rtl=$${rest#*:}; \
	  test -s $$database || { echo "trunk_probe: no database at $$database"; exit 1; }; \
	  cp $$database $(PROBE_OUT)/$$name.odb; \
	  sha256sum $(PROBE_OUT)/$$name.odb | cut -c1-12 | sed "s/^/trunk_probe: $$name copy of $$database, /"; \
	  BUILD_DIR=$(PROBE_OUT) THREADS=$(THREADS) PROBE_SETTINGS=$(METAL2_SETTINGS) PROBE_RELEASE=$$name \
	    PROBE_DB=$(PROBE_OUT)/$$name.odb PROBE_OUT=$(PROBE_OUT)/$$name.tsv PROBE_RTL_GATES=$(PROBE_OUT)/rtl_$${rtl}_gates.txt \
	    $(OPENROAD) -no_init -exit flow/trunk_probe.tcl > $(PROBE_OUT)/$$name.log 2>&1 \
	    || { tail -5 $(PROBE_OUT)/$$name.log; exit 1; }; \
	  grep -h "^trunk_probe: " $(PROBE_OUT)/$$name.log; \
	done
	@rm -f $(PROBE_OUT)/case_all_loads.log
	@if BUILD_DIR=$(PROBE_OUT) THREADS=$(THREADS) PROBE_SETTINGS=$(METAL2_SETTINGS) PROBE_RELEASE=release_1_4 \
	     PROBE_DB=$(PROBE_OUT)/release_1_4.odb PROBE_OUT=$(PROBE_OUT)/case_all_loads.tsv \
	     PROBE_RTL_GATES=$(PROBE_OUT)/rtl_rev1_gates.txt PROBE_CASE_ALL_LOADS=1 \
	     $(OPENROAD) -no_init -exit flow/trunk_probe.tcl > $(PROBE_OUT)/case_all_loads.log 2>&1; then \
	  echo "trunk_probe: the probe passed with a walk that counts a net only where every load is a buffer or mux"; exit 1; \
	fi
	@grep -q "gate nets outside the trunk nets" $(PROBE_OUT)/case_all_loads.log \
	  || { echo "trunk_probe: the bad walk failed otherwise"; tail -3 $(PROBE_OUT)/case_all_loads.log; exit 1; }
	@echo "trunk_probe: case_all_loads fails as it must: $$(grep -o 'release_1_4, .*' $(PROBE_OUT)/case_all_loads.log | cut -c1-160)"
	$(PYTHON) flow/trunk_probe_tables.py --out $(PROBE_TABLES) $(foreach item,$(PROBE_RELEASES),$(PROBE_OUT)/$(firstword $(subst :, ,$(item))).tsv)

# ----------------------------------------------------------------------------
# Second metal revision: level and stages
# ----------------------------------------------------------------------------

REV1M2_OUT     ?= build/rev1_metal2
REV1M2_CONFIG  := signoff/gmelinite_rev1_metal2.toml
REV1M2_SIGNOFF := build/signoff/gmelinite_rev1_metal2

# Release 1.4's routed database as make eco_rev1_metal rebuilds it, at the
# thread count of its own stages
METAL2_START   := $(REV1M_OUT)/12_final.odb
METAL2_THREADS := 4

# Words for a make of the level's final files, sign-off, views and pin
# tables in its own folder. It reads release 1.4's constraint files.
REV1M2_VARS    = THREADS=$(METAL2_THREADS) SYNTH_OUT=$(REV1M2_OUT) LAYOUT_OUT=$(REV1M2_OUT) \
                 RTL_FILES="$(REV1_RTL_FILES)" NETLIST=$(REV1M2_OUT)/synth.v \
                 SDC_FILES="$(wildcard constraints/*.sdc $(REV1M_SDC_DIR)/*.sdc)" \
                 SIGNOFF_CONFIG=$(REV1M2_CONFIG) SIGNOFF_OUT=$(REV1M2_SIGNOFF) EM_OUT=$(REV1M2_SIGNOFF) \
                 CLOCK_SPEF_DIR=$(REV1M2_SIGNOFF)/parasitics CLOCK_TRUNK_PORTS="clk lnk_clk ring_clk" \
                 CLOCK_TRUNK_SETTINGS=$(METAL2_SETTINGS)
REV1M2_HELD    = -o $(REV1M2_OUT)/synth.v -o $(REV1M2_OUT)/12_final.odb

METAL2_ENV     := BUILD_DIR=$(REV1M2_OUT) THREADS=$(METAL2_THREADS) NETLIST=$(REV1_OUT)/synth.v SDC=$(SDC) \
                  METAL_START=$(METAL2_START) ROUTE_BRIDGES=$(ROUTE_BRIDGES) METAL_SETTINGS=$(METAL2_SETTINGS)
METAL2_WORDS   := pnr $(PNR) threads $(METAL2_THREADS) start $(METAL2_START) settings $(METAL2_SETTINGS)

# The metal revision's stages, then one that routes the listed nets again
# alone on the routed database
METAL2_STAGES := $(METAL_STAGES) metal_4_reroute
METAL_SCRIPT_metal_4_reroute := flow/metal_reroute.tcl
METAL_BEFORE_metal_4_reroute := metal_3_route_detail

METAL2_INPUTS_metal_1_trunks       := $(METAL2_SETTINGS) signoff/trunk_walk.tcl flow/settings/cts.tcl $(METAL2_START)
METAL2_INPUTS_metal_2_route_global := $(REV1M2_OUT)/metal_1_trunks.stamp
METAL2_INPUTS_metal_3_route_detail := $(ROUTE_BRIDGES) $(REV1M2_OUT)/metal_2_route_global.stamp
METAL2_INPUTS_metal_4_reroute      := $(METAL2_SETTINGS) $(ROUTE_BRIDGES) $(REV1M2_OUT)/metal_3_route_detail.stamp

METAL2_COMMON := $(filter-out flow/settings/rev1_metal.tcl,$(METAL_COMMON))

# A make for the level's own folder has the base's stage rules there, and
# leaves these out
ifneq ($(LAYOUT_OUT),$(REV1M2_OUT))

define metal2_stage
$(REV1M2_OUT)/$(1).stamp: content_check $(METAL2_COMMON) $(METAL_SCRIPT_$(1)) $(METAL2_INPUTS_$(1))
	$$(call content_stamp,$(METAL2_COMMON) $(METAL_SCRIPT_$(1)) $(METAL2_INPUTS_$(1)),$(METAL2_WORDS))

$(REV1M2_OUT)/$(1).odb: $(REV1M2_OUT)/$(1).stamp | $(if $(METAL_BEFORE_$(1)),$(REV1M2_OUT)/$(METAL_BEFORE_$(1)).odb,$(METAL2_START))
	@echo "metal2: $(1)"
	@rm -f $(REV1M2_OUT)/$(1).odb $(REV1M2_OUT)/$(1).def
	$(METAL2_ENV) $(PNR) -no_init -exit $(METAL_SCRIPT_$(1)) > $(REV1M2_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(REV1M2_OUT)/$(1).log; exit 1; }
	@grep -h "^metal_[a-z_]*: " $(REV1M2_OUT)/$(1).log | cut -c1-200 || true
endef

$(foreach stage,$(METAL2_STAGES),$(eval $(call metal2_stage,$(stage))))

$(REV1M2_OUT)/12_final.stamp: content_check flow/common.tcl flow/final.tcl $(TIMING_INPUTS) $(REV1M2_OUT)/metal_4_reroute.stamp
	$(call content_stamp,flow/common.tcl flow/final.tcl $(TIMING_INPUTS) $(REV1M2_OUT)/metal_4_reroute.stamp,$(METAL2_WORDS))

$(REV1M2_OUT)/12_final.odb: $(REV1M2_OUT)/12_final.stamp | $(REV1M2_OUT)/metal_4_reroute.odb
	@echo "metal2: 12_final"
	@rm -f $@
	$(METAL2_ENV) $(PNR) -no_init -exit flow/final.tcl > $(REV1M2_OUT)/12_final.log 2>&1 \
	  || { tail -20 $(REV1M2_OUT)/12_final.log; exit 1; }
	@grep -h "^final: " $(REV1M2_OUT)/12_final.log

# Revision 1's synthesized netlist and scan chains, as release 1.4 keeps them
$(REV1M2_OUT)/synth.v $(REV1M2_OUT)/scan_chains.txt: $(METAL2_START)
	@mkdir -p $(@D)
	cp $(REV1M_OUT)/$(@F) $@

endif

# ----------------------------------------------------------------------------
# Final files and sign-off of the second metal revision
# ----------------------------------------------------------------------------

.PHONY: eco_rev1_metal2 signoff_rev1_metal2 trial_rev1_metal2

# Release 1.4 is rebuilt first by its own rules
eco_rev1_metal2:
	@$(MAKE) --no-print-directory eco_rev1_metal
	@$(MAKE) --no-print-directory $(REV1M2_OUT)/12_final.odb $(REV1M2_OUT)/synth.v $(REV1M2_OUT)/scan_chains.txt
	@$(MAKE) --no-print-directory $(REV1M2_VARS) $(REV1M2_HELD) $(REV1M2_OUT)/final.odb $(REV1M2_OUT)/final.gds

# The whole sign-off with the project's own checks. The frozen table
# compares the layout with release 1.4's final database, and the own
# checks read release 1.4's final DEF and GDS, which are made here first,
# since the level's own make must not rebuild another level's files.
signoff_rev1_metal2: eco_rev1_metal2
	@$(MAKE) --no-print-directory $(REV1M_VARS) $(REV1M_HELD) $(REV1M_OUT)/final.def
	@$(MAKE) --no-print-directory signoff $(REV1M2_VARS) $(REV1M2_HELD)

# ----------------------------------------------------------------------------
# Rerouted nets, overflow and masks
# ----------------------------------------------------------------------------

METAL2_REACH = $(shell sed -n 's/^set metal_macro_reach *//p' $(METAL2_SETTINGS))

# Every net whose wires differ from release 1.4's final layout, and where.
# Release 1.4's files are tested, not made, for the reason above.
.PHONY: metal2_reroutes metal2_overflow metal2_masks metal2_cases
metal2_reroutes: $(REV1M2_OUT)/final.def flow/metal_reroutes.py
	@test -s $(REV1M_OUT)/final.def || { echo "metal2_reroutes: no layout at $(REV1M_OUT)/final.def; run make signoff_rev1_metal2"; exit 1; }
	$(PYTHON) flow/metal_reroutes.py --before $(REV1M_OUT)/final.def --after $(REV1M2_OUT)/final.def \
	  --trunks $(REV1M2_OUT)/metal_trunks.txt $(addprefix --lef ,$(METAL_MACRO_LEFS)) --reach $(METAL2_REACH) \
	  --out $(REV1M2_OUT)/metal_reroutes.txt

# Every signal net routed globally again from release 1.4's database and
# from the trunk stage's, with the report FIFO block, the macro edges and
# the clock channel given apart
METAL2_OVERFLOW_BLOCKS := report_fifo:u_core/u_rpt_fifo/

metal2_overflow: $(REV1M2_OUT)/metal_1_trunks.odb flow/metal_overflow.tcl
	@test -s $(METAL2_START) || { echo "metal2_overflow: no database at $(METAL2_START); run make eco_rev1_metal first"; exit 1; }
	@mkdir -p $(REV1M2_OUT)/overflow
	@for layout in release_1_4:$(METAL2_START) metal_revision_2:$(REV1M2_OUT)/metal_1_trunks.odb; do \
	  name=$${layout%%:*}; database=$${layout#*:}; \
	  $(METAL2_ENV) BUILD_DIR=$(REV1M2_OUT)/overflow OVERFLOW_DB=$$database \
	    OVERFLOW_REPORT=$(REV1M2_OUT)/overflow/$$name.rpt OVERFLOW_BLOCKS="$(METAL2_OVERFLOW_BLOCKS)" \
	    OVERFLOW_MACRO_REACH=$(METAL2_REACH) \
	    $(PNR) -no_init -exit flow/metal_overflow.tcl > $(REV1M2_OUT)/overflow/$$name.log 2>&1 \
	    || { tail -5 $(REV1M2_OUT)/overflow/$$name.log; exit 1; }; \
	  grep -h '^metal_overflow: [0-9]' $(REV1M2_OUT)/overflow/$$name.log | sed "s/^/$$name: /"; \
	done

# Every GDS layer other than Metal1 to Metal5 and their vias draws the same
# shapes as release 1.4's GDS
metal2_masks: $(REV1M2_OUT)/final.gds flow/metal_masks.py
	@test -s $(REV1M_OUT)/final.gds || { echo "metal2_masks: no GDS at $(REV1M_OUT)/final.gds; run make eco_rev1_metal first"; exit 1; }
	$(KLAYOUT) -zz -r flow/metal_masks.py -rd before=$(REV1M_OUT)/final.gds -rd after=$(REV1M2_OUT)/final.gds \
	  -rd top=$(TOP) -rd free="$(METAL_FREE_LAYERS)" -rd threads=$(METAL2_THREADS)

# ----------------------------------------------------------------------------
# Bad cases of the level's own checks
# ----------------------------------------------------------------------------

# The trunk stage must stop where the walk finds other nets than the
# settings expect (here release 1.4's counts, from the walk without the
# gates); the route stage must stop where a cell moved; the rerouted-net
# report must fail where a listed trunk net was not routed again; the mask
# comparison must fail where one box is added on Activ in the keep-out.
METAL2_CASES := $(REV1M2_OUT)/metal_cases

metal2_cases: $(REV1M2_OUT)/metal_2_route_global.odb $(REV1M2_OUT)/final.def $(REV1M2_OUT)/final.gds metal2_reroutes
	@rm -rf $(METAL2_CASES); mkdir -p $(METAL2_CASES)
	@test -s $(REV1M2_OUT)/metal_reroutes.txt || { echo "metal2_cases: no rerouted-net report"; exit 1; }
	@expected="$$(sed -n 's/^set metal_trunk_expected *{\(.*\)}/\1/p' $(METAL2_SETTINGS))"; \
	  test -n "$$expected" || { echo "metal2_cases: no expected counts in $(METAL2_SETTINGS)"; exit 1; }; \
	  if $(METAL2_ENV) BUILD_DIR=$(METAL2_CASES) METAL_TRUNK_EXPECTED="clk 6 lnk_clk 33 ring_clk 13 rpt_div 0" \
	       $(PNR) -no_init -exit flow/metal_trunks.tcl > $(METAL2_CASES)/trunks_1_4.log 2>&1; then \
	    echo "metal2_cases: the trunk stage passed with release 1.4's counts"; exit 1; \
	  fi; \
	  grep -q "the walk found .* nets without the rule, the record has clk 6" $(METAL2_CASES)/trunks_1_4.log \
	    || { echo "metal2_cases: the trunk stage failed, but not on its counts"; tail -5 $(METAL2_CASES)/trunks_1_4.log; exit 1; }
	@echo "metal2_cases: trunks_1_4 fails as it must: $$(grep -o 'the walk found.*' $(METAL2_CASES)/trunks_1_4.log | head -1)"
	@cp $(REV1M2_OUT)/metal_2_route_global.odb $(METAL2_CASES)/
	@if $(METAL2_ENV) BUILD_DIR=$(METAL2_CASES) METAL_CASE_MOVE=u_core/u_clk_rst/u_rpt_mux/u_cell \
	     $(PNR) -no_init -exit flow/metal_route_detail.tcl > $(METAL2_CASES)/route_move.log 2>&1; then \
	  echo "metal2_cases: the route stage passed with a moved cell"; exit 1; \
	fi
	@grep -q "metal_route_detail: 1 cells changed" $(METAL2_CASES)/route_move.log \
	  || { echo "metal2_cases: the route stage failed, but not on the moved cell"; tail -5 $(METAL2_CASES)/route_move.log; exit 1; }
	@echo "metal2_cases: route_move fails as it must: $$(grep -o 'metal_route_detail: 1 cells changed.*' $(METAL2_CASES)/route_move.log | cut -c1-160)"
	@sed -n 's/^  [a-z]* //p' $(REV1M2_OUT)/metal_reroutes.txt > $(METAL2_CASES)/rerouted.txt
	@net=$$(awk '/^NETS /{f=1; next} /^END NETS/{f=0} f && $$1 == "-" && $$2 ~ /^net[0-9]+$$/ {print $$2}' $(REV1M2_OUT)/final.def \
	      | grep -vxF -f $(METAL2_CASES)/rerouted.txt | head -1); \
	  test -n "$$net" || { echo "metal2_cases: no net left unrouted for the case"; exit 1; }; \
	  { cat $(REV1M2_OUT)/metal_trunks.txt; echo "clk $$net"; } > $(METAL2_CASES)/trunks_extra.txt; \
	  if $(PYTHON) flow/metal_reroutes.py --before $(REV1M_OUT)/final.def --after $(REV1M2_OUT)/final.def \
	       --trunks $(METAL2_CASES)/trunks_extra.txt $(addprefix --lef ,$(METAL_MACRO_LEFS)) --reach $(METAL2_REACH) \
	       --out $(METAL2_CASES)/reroutes_extra.txt > $(METAL2_CASES)/reroutes_extra.log 2>&1; then \
	    echo "metal2_cases: the rerouted-net report passed with $$net listed as a trunk net"; exit 1; \
	  fi; \
	  grep -q "1 trunk nets were not routed again: \['$$net'\]" $(METAL2_CASES)/reroutes_extra.log \
	    || { echo "metal2_cases: the rerouted-net report failed otherwise"; tail -3 $(METAL2_CASES)/reroutes_extra.log; exit 1; }; \
	  echo "metal2_cases: reroutes_extra fails as it must: $$(grep 'not routed again' $(METAL2_CASES)/reroutes_extra.log)"
	@if $(KLAYOUT) -zz -r flow/metal_masks.py -rd before=$(REV1M_OUT)/final.gds -rd after=$(REV1M2_OUT)/final.gds \
	     -rd top=$(TOP) -rd free="$(METAL_FREE_LAYERS)" -rd threads=$(METAL2_THREADS) -rd case_layer=1/0 \
	     -rd case_at="$$(awk '$$1 == "keepout" { print ($$2 + $$4) / 2, ($$3 + $$5) / 2 }' $(REV1M2_OUT)/final.geometry)" \
	     > $(METAL2_CASES)/masks_activ.log 2>&1; then \
	  echo "metal2_cases: the mask comparison passed with a box added on Activ"; exit 1; \
	fi
	@grep -q "metal_masks: FAIL: 1/0 " $(METAL2_CASES)/masks_activ.log \
	  || { echo "metal2_cases: the mask comparison failed otherwise"; tail -3 $(METAL2_CASES)/masks_activ.log; exit 1; }
	@echo "metal2_cases: masks_activ fails as it must: $$(grep 'metal_masks: FAIL' $(METAL2_CASES)/masks_activ.log)"

# The level's whole sign-off runs these as its own checks, beside the
# release's
SIGNOFF_CHECKS += $(if $(filter $(REV1M2_OUT),$(LAYOUT_OUT)),metal2_overflow metal2_reroutes metal2_masks metal2_cases)

# ----------------------------------------------------------------------------
# Hand-off views and pin tables
# ----------------------------------------------------------------------------

# They carry the parasitics and figures of the level's last whole sign-off
# run, so make signoff_rev1_metal2 comes first, and read release 1.4's mode
# files with the link-ring bound, as its sign-off does
.PHONY: views_rev1_metal2 check_views_rev1_metal2 pin_timing_rev1_metal2
views_rev1_metal2: eco_rev1_metal2
	@$(MAKE) --no-print-directory views $(REV1M2_VARS) $(REV1M_VIEW_VARS) $(REV1M2_HELD)

check_views_rev1_metal2: views_rev1_metal2
	@$(MAKE) --no-print-directory check_views $(REV1M2_VARS) $(REV1M_VIEW_VARS) $(REV1M2_HELD)

pin_timing_rev1_metal2: eco_rev1_metal2
	@$(MAKE) --no-print-directory pin_timing $(REV1M2_VARS) $(REV1M2_HELD) PINS_OUT=$(REV1M2_OUT)/pins \
	  PIN_SDC=$(REV1M_SDC_DIR)/gmel_func.sdc \
	  PIN_TABLES="doc/pin_timing_table_rev1_metal2.rst doc/ring_chain_table_rev1_metal2.rst"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the level's GDS
# ----------------------------------------------------------------------------

# Left out of the level's configuration, as of the release's, since they
# take over two hours on one core; a copy with them turned on runs the DRC
# check alone on the GDS that sign-off judged
REV1M2_EXTRA_CONFIG := $(REV1M2_OUT)/gmelinite_rev1_metal2_extra_drc.toml

.PHONY: drc_extra_rev1_metal2
drc_extra_rev1_metal2:
	@test -s $(REV1M2_OUT)/final.gds || { echo "rev1_metal2: no GDS at $(REV1M2_OUT)/final.gds; run make eco_rev1_metal2 first"; exit 1; }
	sed 's/^extra_rules = false$$/extra_rules = true/' $(REV1M2_CONFIG) > $(REV1M2_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(REV1M2_EXTRA_CONFIG) || { echo "rev1_metal2: the copy does not turn the extra rules on"; exit 1; }
	sha256sum $(REV1M2_OUT)/final.gds
	$(SIGNOFF) run $(REV1M2_EXTRA_CONFIG) --only drc -j 2 --out build/signoff/gmelinite_rev1_metal2_extra_drc

# ----------------------------------------------------------------------------
# Picture of the changed trunks
# ----------------------------------------------------------------------------

.PHONY: metal2_picture
metal2_picture: $(REV1M2_OUT)/final.def $(REV1M2_OUT)/metal_1_trunks.odb flow/metal_picture.tcl
	@rm -f $(REV1M2_OUT)/trunks.png
	QT_QPA_PLATFORM=offscreen $(METAL2_ENV) PICTURE_DEF=$(REV1M2_OUT)/final.def PICTURE_PNG=$(REV1M2_OUT)/trunks.png \
	  PICTURE_NETS=$(REV1M2_OUT)/metal_trunks.txt \
	  $(OPENROAD) -gui -no_init flow/metal_picture.tcl > $(REV1M2_OUT)/metal_picture.log 2>&1
	@test -s $(REV1M2_OUT)/trunks.png || { tail -5 $(REV1M2_OUT)/metal_picture.log; exit 1; }
	@grep -h "^metal_picture: " $(REV1M2_OUT)/metal_picture.log
	convert $(REV1M2_OUT)/trunks.png -resize 800x800 -strip PNG8:runs/rev1_metal2_trunks.png

# ----------------------------------------------------------------------------
# Timing before and after
# ----------------------------------------------------------------------------

# Gated groups' insertion and every timing end on a changed clock net, from
# the whole sign-off runs of release 1.4 and of the level, the level's
# clock paths and its rerouted-net report
METAL2_COMPARE ?= runs/rev1_metal2_tables.rst
METAL2_ENDS    ?= runs/rev1_metal2_ends.tsv
METAL2_BEFORE  ?= $(REV1M_SIGNOFF)
METAL2_AFTER   ?= $(REV1M2_SIGNOFF)

.PHONY: metal2_compare
metal2_compare: $(REV1M2_OUT)/final.odb flow/clock_paths.tcl flow/metal2_compare.py flow/metal_compare.py
	@test -s $(REV1M2_OUT)/metal_reroutes.txt || { echo "metal2_compare: no rerouted-net report; run make metal2_reroutes"; exit 1; }
	BUILD_DIR=$(REV1M2_OUT) THREADS=$(METAL2_THREADS) METAL_SETTINGS=$(METAL2_SETTINGS) PATHS_DB=$(REV1M2_OUT)/final.odb \
	  PATHS_OUT=$(REV1M2_OUT)/clock_paths.tsv $(OPENROAD) -no_init -exit flow/clock_paths.tcl > $(REV1M2_OUT)/clock_paths.log 2>&1 \
	  || { tail -5 $(REV1M2_OUT)/clock_paths.log; exit 1; }
	@grep -h "^clock_paths: " $(REV1M2_OUT)/clock_paths.log
	$(PYTHON) flow/metal2_compare.py --before $(METAL2_BEFORE) --after $(METAL2_AFTER) --paths $(REV1M2_OUT)/clock_paths.tsv \
	  --reroutes $(REV1M2_OUT)/metal_reroutes.txt --trunks $(REV1M2_OUT)/metal_trunks.txt \
	  --out $(METAL2_COMPARE) --ends $(METAL2_ENDS)
