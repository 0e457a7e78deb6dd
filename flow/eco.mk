# ============================================================================
# eco.mk    Revision 1 as an ECO on the routed release database
# ============================================================================

REV1_OUT     ?= build/rev1
REV1_CONFIG  := signoff/gmelinite_rev1.toml
REV1_SIGNOFF := build/signoff/gmelinite_rev1

# The routed database and scan chains of release 1.0, rebuilt by the
# layout stages above, are where the ECO starts
ECO_START    := $(LAYOUT_OUT)/12_final.odb
ECO_CHAINS   := $(LAYOUT_OUT)/scan_chains.txt

# Words for a make of revision 1's own synthesis, final files and sign-off
REV1_VARS     = SYNTH_OUT=$(REV1_OUT) LAYOUT_OUT=$(REV1_OUT) RTL_FILES="$(REV1_RTL_FILES)" \
                SIGNOFF_CONFIG=$(REV1_CONFIG) SIGNOFF_OUT=$(REV1_SIGNOFF) EM_OUT=$(REV1_SIGNOFF) \
                CLOCK_SPEF_DIR=$(REV1_SIGNOFF)/parasitics

ECO_ENV      := BUILD_DIR=$(REV1_OUT) THREADS=$(THREADS) NETLIST=$(REV1_OUT)/synth.v SDC=$(SDC) \
                ECO_START=$(ECO_START) ECO_CHAINS=$(ECO_CHAINS)
ECO_WORDS    := pnr $(PNR) threads $(THREADS) start $(ECO_START) chains $(ECO_CHAINS)

# The stitch stage writes the chain file on its way to the final database
ifneq ($(LAYOUT_OUT),$(REV1_OUT))
$(ECO_CHAINS): $(ECO_START)
	@test -s $@
endif

# ----------------------------------------------------------------------------
# Patched netlist and its cones
# ----------------------------------------------------------------------------

# The patched RTL, synthesized with the frozen settings
.PHONY: rev1_synth
rev1_synth: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_OUT=$(REV1_OUT) RTL_FILES="$(REV1_RTL_FILES)"

$(REV1_OUT)/eco_0_cone.stamp: content_check rev1_synth flow/eco_cone.py flow/settings/eco.tcl $(SYNTH_OUT)/synth.v
	$(call content_stamp,flow/eco_cone.py flow/settings/eco.tcl $(SYNTH_OUT)/synth.v $(REV1_OUT)/synth.v $(SLOW_LIBS),)

$(REV1_OUT)/eco_cone.tcl: $(REV1_OUT)/eco_0_cone.stamp
	$(PYTHON) flow/eco_cone.py --base $(SYNTH_OUT)/synth.v --new $(REV1_OUT)/synth.v --liberty $(SLOW_LIBS) \
	  --settings flow/settings/eco.tcl --out $@ --report $(REV1_OUT)/eco_cone.rpt

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

ECO_STAGES := eco_1_netlist eco_2_place eco_3_clock eco_4_scan eco_5_repair eco_6_route_global eco_7_fill \
              eco_8_route_detail

ECO_SCRIPT_eco_1_netlist      := flow/eco_netlist.tcl
ECO_SCRIPT_eco_2_place        := flow/eco_place.tcl
ECO_SCRIPT_eco_3_clock        := flow/eco_clock.tcl
ECO_SCRIPT_eco_4_scan         := flow/eco_scan.tcl
ECO_SCRIPT_eco_5_repair       := flow/eco_repair.tcl
ECO_SCRIPT_eco_6_route_global := flow/eco_route_global.tcl
ECO_SCRIPT_eco_7_fill         := flow/eco_fill.tcl
ECO_SCRIPT_eco_8_route_detail := flow/eco_route_detail.tcl

ECO_INPUTS_eco_1_netlist      := $(REV1_OUT)/eco_cone.tcl $(ECO_START)
ECO_INPUTS_eco_2_place        := $(REV1_OUT)/eco_1_netlist.stamp
ECO_INPUTS_eco_3_clock        := $(REV1_OUT)/eco_2_place.stamp
ECO_INPUTS_eco_4_scan         := flow/settings/scan.tcl $(ECO_CHAINS) $(REV1_OUT)/eco_3_clock.stamp
ECO_INPUTS_eco_5_repair       := flow/settings/cts.tcl $(TIMING_INPUTS) $(REV1_OUT)/eco_4_scan.stamp
ECO_INPUTS_eco_6_route_global := $(REV1_OUT)/eco_5_repair.stamp
ECO_INPUTS_eco_7_fill         := $(REV1_OUT)/eco_6_route_global.stamp
ECO_INPUTS_eco_8_route_detail := $(REV1_OUT)/eco_7_fill.stamp

ECO_BEFORE_eco_2_place        := eco_1_netlist
ECO_BEFORE_eco_3_clock        := eco_2_place
ECO_BEFORE_eco_4_scan         := eco_3_clock
ECO_BEFORE_eco_5_repair       := eco_4_scan
ECO_BEFORE_eco_6_route_global := eco_5_repair
ECO_BEFORE_eco_7_fill         := eco_6_route_global
ECO_BEFORE_eco_8_route_detail := eco_7_fill

ECO_COMMON := flow/common.tcl flow/eco_common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
              flow/settings/route.tcl flow/settings/eco.tcl

# A make for revision 1's own folder has the base's stage rules there, and
# leaves these out
ifneq ($(LAYOUT_OUT),$(REV1_OUT))

define eco_stage
$(REV1_OUT)/$(1).stamp: content_check $(ECO_COMMON) $(ECO_SCRIPT_$(1)) $(ECO_INPUTS_$(1))
	$$(call content_stamp,$(ECO_COMMON) $(ECO_SCRIPT_$(1)) $(ECO_INPUTS_$(1)),$(ECO_WORDS))

$(REV1_OUT)/$(1).odb: $(REV1_OUT)/$(1).stamp | $(if $(ECO_BEFORE_$(1)),$(REV1_OUT)/$(ECO_BEFORE_$(1)).odb)
	@echo "eco: $(1)"
	@rm -f $(REV1_OUT)/$(1).odb $(REV1_OUT)/$(1).def
	$(ECO_ENV) $(PNR) -no_init -exit $(ECO_SCRIPT_$(1)) > $(REV1_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(REV1_OUT)/$(1).log; exit 1; }
	@grep -h "^eco_[a-z_]*: " $(REV1_OUT)/$(1).log || true
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

# The flow's final stage reads the ECO's routed database
$(REV1_OUT)/12_final.stamp: content_check flow/common.tcl flow/final.tcl $(TIMING_INPUTS) $(REV1_OUT)/eco_8_route_detail.stamp
	$(call content_stamp,flow/common.tcl flow/final.tcl $(TIMING_INPUTS) $(REV1_OUT)/eco_8_route_detail.stamp,$(ECO_WORDS))

$(REV1_OUT)/12_final.odb: $(REV1_OUT)/12_final.stamp | $(REV1_OUT)/eco_8_route_detail.odb
	@echo "eco: 12_final"
	@rm -f $@
	$(ECO_ENV) $(PNR) -no_init -exit flow/final.tcl > $(REV1_OUT)/12_final.log 2>&1 \
	  || { tail -20 $(REV1_OUT)/12_final.log; exit 1; }
	@grep -h "^final: " $(REV1_OUT)/12_final.log

endif

# ----------------------------------------------------------------------------
# Final files and sign-off of revision 1
# ----------------------------------------------------------------------------

.PHONY: eco_rev1 signoff_rev1

# The sign-off database and the GDS come from the rules of the base, made
# for revision 1's folder; its final database counts as made here
eco_rev1: $(REV1_OUT)/12_final.odb
	@$(MAKE) --no-print-directory $(REV1_VARS) -o $(REV1_OUT)/synth.v -o $(REV1_OUT)/12_final.odb \
	  $(REV1_OUT)/final.odb $(REV1_OUT)/final.gds

# The whole sign-off of revision 1 with the project's own checks, after
# the base and the ECO are built
signoff_rev1: eco_rev1
	@$(MAKE) --no-print-directory signoff $(REV1_VARS) -o $(REV1_OUT)/synth.v -o $(REV1_OUT)/12_final.odb

# ----------------------------------------------------------------------------
# Frozen-table exceptions
# ----------------------------------------------------------------------------

# The removed cells, added flops and added leaf buffers of the ECO, written
# for the sign-off configuration of revision 1 and committed with it
.PHONY: eco_frozen
eco_frozen: $(REV1_OUT)/eco_1_netlist.odb
	$(PYTHON) flow/eco_frozen.py --removed $(REV1_OUT)/eco_removed.txt --cone $(REV1_OUT)/eco_cone.tcl \
	  --settings flow/settings/eco.tcl --out signoff/gmelinite_rev1_frozen.toml

# ----------------------------------------------------------------------------
# Picture of the ECO region
# ----------------------------------------------------------------------------

# New cells around the register unit, highlighted on the final layout
.PHONY: eco_picture
eco_picture: $(REV1_OUT)/final.def flow/eco_picture.tcl
	@rm -f $(REV1_OUT)/eco_region.png
	QT_QPA_PLATFORM=offscreen $(ECO_ENV) PICTURE_DEF=$(REV1_OUT)/final.def PICTURE_PNG=$(REV1_OUT)/eco_region.png \
	  PICTURE_FLOPS='reg_cfar_k1|reg_min_resp1|ctrl_split' PICTURE_FLOP_GLOB='*u_regs*1\[*' PICTURE_REACH=200 \
	  $(OPENROAD) -gui -no_init flow/eco_picture.tcl > $(REV1_OUT)/eco_picture.log 2>&1
	@test -s $(REV1_OUT)/eco_region.png || { tail -5 $(REV1_OUT)/eco_picture.log; exit 1; }
	convert $(REV1_OUT)/eco_region.png -resize 640x640 -strip PNG8:runs/eco_rev1_region.png

# ----------------------------------------------------------------------------
# Hand-off views of revision 1
# ----------------------------------------------------------------------------

# The views and their read-back, made by the base's rules in revision 1's
# folder from its own sign-off run
.PHONY: views_rev1 check_views_rev1
views_rev1: eco_rev1
	@$(MAKE) --no-print-directory views $(REV1_VARS) -o $(REV1_OUT)/synth.v -o $(REV1_OUT)/12_final.odb

check_views_rev1: views_rev1
	@$(MAKE) --no-print-directory check_views $(REV1_VARS) -o $(REV1_OUT)/synth.v -o $(REV1_OUT)/12_final.odb

# ----------------------------------------------------------------------------
# Clock arrival near the new leaves, before and after
# ----------------------------------------------------------------------------

# Registers under the parent nets that the new leaf buffers hang on, in the
# release layout and in the ECO's, each with its sign-off parasitics
ECO_CLOCK_PARENTS = $(shell sed -n 's/^eco_clock: eco1_clk_buffer_[0-9]* on \([^ ]*\) .*/\1/p' $(REV1_OUT)/eco_3_clock.log | sort -u)

.PHONY: eco_clock_report
eco_clock_report: $(REV1_OUT)/final.def
	@for layout in $(LAYOUT_OUT):build/signoff/gmelinite $(REV1_OUT):$(REV1_SIGNOFF); do \
	  folder=$${layout%%:*}; signoff=$${layout#*:}; \
	  $(ECO_ENV) CLOCK_DEF=$$folder/final.def CLOCK_SPEF=$$signoff/parasitics/slow_1p08V_125C.spef \
	    CLOCK_REPORT=$(REV1_OUT)/eco_clock_$$(basename $$folder).rpt CLOCK_PARENTS="$(ECO_CLOCK_PARENTS)" \
	    $(PNR) -no_init -exit flow/eco_clock_report.tcl > $(REV1_OUT)/eco_clock_$$(basename $$folder).log 2>&1 \
	    || { tail -5 $(REV1_OUT)/eco_clock_$$(basename $$folder).log; exit 1; }; \
	  tail -1 $(REV1_OUT)/eco_clock_$$(basename $$folder).rpt; \
	done

# ----------------------------------------------------------------------------
# Bad case of the repair stage
# ----------------------------------------------------------------------------

# With the touched nets of the base open to the repair, it moves pins of
# base flops onto its buffers, and the stage must stop on them
ECO_CASES := $(REV1_OUT)/eco_cases

.PHONY: eco_cases
eco_cases: $(REV1_OUT)/eco_4_scan.odb
	@rm -rf $(ECO_CASES); mkdir -p $(ECO_CASES)
	@cp $(REV1_OUT)/eco_4_scan.odb $(REV1_OUT)/eco_nets.txt $(ECO_CASES)
	@if $(ECO_ENV) BUILD_DIR=$(ECO_CASES) ECO_REPAIR_TOUCHED=1 $(PNR) -no_init -exit flow/eco_repair.tcl \
	     > $(ECO_CASES)/repair_touched.log 2>&1; then \
	  echo "eco_cases: the repair of touched nets passed"; exit 1; \
	fi
	@grep -q "pins of base flops moved" $(ECO_CASES)/repair_touched.log \
	  || { echo "eco_cases: the repair of touched nets failed, but not on moved pins"; tail -5 $(ECO_CASES)/repair_touched.log; exit 1; }
	@echo "eco_cases: repair_touched fails as it must: $$(grep -m1 'pins of base flops moved' $(ECO_CASES)/repair_touched.log)"

# ----------------------------------------------------------------------------
# Release and revision 1 side by side
# ----------------------------------------------------------------------------

# From the whole sign-off runs of both, in their own folders, with the
# clock check's log that each make signoff leaves beside its layout
BASE_CLOCK_LOG ?= $(LAYOUT_OUT)/check_clock.log
REV1_CLOCK_LOG ?= $(REV1_OUT)/check_clock.log

.PHONY: eco_compare
eco_compare: eco_clock_report
	@$(MAKE) --no-print-directory check_em EM_OUT=build/signoff/gmelinite > $(REV1_OUT)/em_base.log 2>&1 \
	  || { tail -5 $(REV1_OUT)/em_base.log; exit 1; }
	@$(MAKE) --no-print-directory check_em EM_OUT=$(REV1_SIGNOFF) > $(REV1_OUT)/em_rev1.log 2>&1 \
	  || { tail -5 $(REV1_OUT)/em_rev1.log; exit 1; }
	$(PYTHON) flow/eco_compare.py --out runs/eco_rev1_compare.rst \
	  --base-report build/signoff/gmelinite/report.json --base-chains $(LAYOUT_OUT)/scan_chains.txt \
	  --base-em $(REV1_OUT)/em_base.log --base-clock $(REV1_OUT)/eco_clock_gmelinite.rpt \
	  --base-check-clock $(BASE_CLOCK_LOG) \
	  --rev1-report $(REV1_SIGNOFF)/report.json --rev1-chains $(REV1_OUT)/scan_chains.txt \
	  --rev1-em $(REV1_OUT)/em_rev1.log --rev1-clock $(REV1_OUT)/eco_clock_rev1.rpt \
	  --rev1-check-clock $(REV1_CLOCK_LOG)

# ----------------------------------------------------------------------------
# Equivalence of the ECO's final netlist with the patched RTL
# ----------------------------------------------------------------------------

# In functional mode, as for the placed netlist of the release
.PHONY: equivalence_rev1
equivalence_rev1: eco_rev1
	@$(MAKE) --no-print-directory equivalence SYNTH_OUT=$(REV1_OUT) RTL_FILES="$(REV1_RTL_FILES)" \
	  EQ_NETLIST=$(REV1_OUT)/final.v EQ_NAME=eco_final EQ_CONSTANTS="scan_en: 0, test_mode: 0"
