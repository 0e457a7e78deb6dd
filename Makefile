# ============================================================================
# Makefile    Build targets of gmelinite-dfp
# ============================================================================

include tools/tools.mk

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Layout tools
# ----------------------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands, so OpenROAD runs them
# where tools/tools.mk names no other layout tool. Pictures are drawn by
# OpenROAD from a stage's DEF.
PNR          ?= openroad
OPENROAD     ?= openroad

# Timer settings that the layout tool's sessions source where their timing
# is compared with sign-off's, if tools/tools.mk names a file
TIMER_SETTINGS ?=

# Router options of the metal revision's detailed route that cure antenna
# violations by metal alone, if tools/tools.mk names a file
ROUTE_BRIDGES  ?=

LAYOUT_OUT   ?= $(SYNTH_OUT)
NETLIST      ?= $(SYNTH_OUT)/synth.v
SDC          ?= constraints/gmel_func.sdc

# A grade's settings stand in a folder of its own under flow/settings and
# set again only what differs from the release
GRADE          ?=
GRADE_SETTINGS := $(if $(GRADE),$(sort $(wildcard flow/settings/$(GRADE)/*.tcl)))

LAYOUT_ENV    = BUILD_DIR=$(LAYOUT_OUT) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) GRADE=$(GRADE) \
               FINAL_FROM=$(STAGE_BEFORE_12_final)
LAYOUT_WORDS := pnr $(PNR) threads $(THREADS) netlist $(NETLIST) sdc $(SDC) $(if $(GRADE),grade $(GRADE))

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
KIT_LEFS     := $(addprefix $(PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef \
                  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef bondpad_70x70.lef)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage has a stamp of its inputs' content: its script and settings,
# the stamp of the stage before it, and the words of its command. A stage
# is redone only when its stamp changes, so an edit redoes the stage it
# touches and those after it, and a new date alone redoes nothing.
LAYOUT_STAGES := 1_floorplan 2_pads 3_macros 4_scan_swap 5_pdn 6_place_global 6_scan_stitch 7_place_detail

STAGE_SCRIPT_1_floorplan    := flow/floorplan.tcl
STAGE_SCRIPT_2_pads         := flow/pads.tcl
STAGE_SCRIPT_3_macros       := flow/macros.tcl
STAGE_SCRIPT_4_scan_swap    := flow/scan_swap.tcl
STAGE_SCRIPT_5_pdn          := flow/pdn.tcl
STAGE_SCRIPT_6_place_global := flow/place_global.tcl
STAGE_SCRIPT_6_scan_stitch  := flow/scan_stitch.tcl
STAGE_SCRIPT_7_place_detail := flow/place_detail.tcl

STAGE_INPUTS_1_floorplan    := flow/settings/scan.tcl $(NETLIST) $(KIT_LEFS) $(SLOW_LIBS)
STAGE_INPUTS_2_pads         := flow/settings/pads.tcl $(LAYOUT_OUT)/1_floorplan.stamp
STAGE_INPUTS_3_macros       := flow/settings/macros.tcl $(LAYOUT_OUT)/2_pads.stamp
STAGE_INPUTS_4_scan_swap    := flow/settings/scan.tcl $(LAYOUT_OUT)/3_macros.stamp
STAGE_INPUTS_5_pdn          := flow/settings/pdn.tcl $(LAYOUT_OUT)/4_scan_swap.stamp
STAGE_INPUTS_6_place_global := flow/settings/place.tcl flow/timing.tcl flow/signal_trees.tcl $(SDC) $(SDC_FILES) \
                               $(LAYOUT_OUT)/5_pdn.stamp
STAGE_INPUTS_6_scan_stitch  := flow/settings/scan.tcl flow/settings/place.tcl flow/timing.tcl $(SDC) \
                               $(SDC_FILES) $(LAYOUT_OUT)/6_place_global.stamp
STAGE_INPUTS_7_place_detail := flow/settings/place.tcl flow/timing.tcl $(SDC) $(SDC_FILES) \
                               $(LAYOUT_OUT)/6_scan_stitch.stamp

STAGE_BEFORE_2_pads         := 1_floorplan
STAGE_BEFORE_3_macros       := 2_pads
STAGE_BEFORE_4_scan_swap    := 3_macros
STAGE_BEFORE_5_pdn          := 4_scan_swap
STAGE_BEFORE_6_place_global := 5_pdn
STAGE_BEFORE_6_scan_stitch  := 6_place_global
STAGE_BEFORE_7_place_detail := 6_scan_stitch

# Clock trees, routing and the final database, each from the stage before
LAYOUT_STAGES += 8_cts 9_route_global 10_fill 11_route_detail 12_final

STAGE_SCRIPT_8_cts           := flow/cts.tcl
STAGE_SCRIPT_9_route_global  := flow/route_global.tcl
STAGE_SCRIPT_10_fill         := flow/fill.tcl
STAGE_SCRIPT_11_route_detail := flow/route_detail.tcl
STAGE_SCRIPT_12_final        := flow/final.tcl

TIMING_INPUTS := flow/scenes.tcl flow/settings/place.tcl $(SDC_FILES)

STAGE_INPUTS_8_cts           := flow/settings/cts.tcl flow/divider_tap.tcl flow/link_delay.tcl flow/clock_trunks.tcl \
                                flow/link_margin.tcl $(TIMING_INPUTS) $(LAYOUT_OUT)/7_place_detail.stamp
STAGE_INPUTS_9_route_global  := flow/settings/cts.tcl flow/settings/route.tcl flow/link_margin.tcl $(TIMING_INPUTS) \
                                $(LAYOUT_OUT)/8_cts.stamp
STAGE_INPUTS_10_fill         := flow/settings/route.tcl $(LAYOUT_OUT)/9_route_global.stamp
STAGE_INPUTS_11_route_detail := flow/settings/route.tcl $(TIMING_INPUTS) $(LAYOUT_OUT)/10_fill.stamp
STAGE_INPUTS_12_final        := $(TIMING_INPUTS) $(LAYOUT_OUT)/11_route_detail.stamp

STAGE_BEFORE_8_cts           := 7_place_detail
STAGE_BEFORE_9_route_global  := 8_cts
STAGE_BEFORE_10_fill         := 9_route_global
STAGE_BEFORE_11_route_detail := 10_fill
STAGE_BEFORE_12_final        := 11_route_detail

# A level may route listed nets again, alone, on the routed database
ROUTE_NETS ?=
ifneq ($(ROUTE_NETS),)
LAYOUT_STAGES += 11_route_nets
STAGE_SCRIPT_11_route_nets := flow/route_nets.tcl
STAGE_INPUTS_11_route_nets := flow/settings/route.tcl $(LAYOUT_OUT)/11_route_detail.stamp
STAGE_BEFORE_11_route_nets := 11_route_detail
STAGE_BEFORE_12_final      := 11_route_nets
STAGE_INPUTS_12_final      := $(TIMING_INPUTS) $(LAYOUT_OUT)/11_route_nets.stamp
endif

# A grade may size cells up on the routed database before the final stage
ROUTE_ECO ?=
ifneq ($(ROUTE_ECO),)
LAYOUT_STAGES += 11_route_eco
STAGE_SCRIPT_11_route_eco := flow/route_eco.tcl
STAGE_INPUTS_11_route_eco := flow/route_eco_size.tcl flow/settings/route.tcl $(TIMING_INPUTS) \
                             $(LAYOUT_OUT)/11_route_detail.stamp
STAGE_BEFORE_11_route_eco := 11_route_detail
STAGE_BEFORE_12_final     := 11_route_eco
STAGE_INPUTS_12_final     := $(TIMING_INPUTS) $(LAYOUT_OUT)/11_route_eco.stamp
endif

define layout_stage
$(LAYOUT_OUT)/$(1).stamp: content_check flow/common.tcl flow/settings/floorplan.tcl $(STAGE_SCRIPT_$(1)) $(STAGE_INPUTS_$(1)) $(GRADE_SETTINGS)
	$$(call content_stamp,flow/common.tcl flow/settings/floorplan.tcl $(STAGE_SCRIPT_$(1)) $(STAGE_INPUTS_$(1)) $(GRADE_SETTINGS),$(LAYOUT_WORDS))

$(LAYOUT_OUT)/$(1).odb: $(LAYOUT_OUT)/$(1).stamp | $(if $(STAGE_BEFORE_$(1)),$(LAYOUT_OUT)/$(STAGE_BEFORE_$(1)).odb)
	@echo "layout: $(1)"
	@rm -f $(LAYOUT_OUT)/$(1).odb $(LAYOUT_OUT)/$(1).def
	$(LAYOUT_ENV) $(PNR) -no_init -exit $(STAGE_SCRIPT_$(1)) > $(LAYOUT_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/$(1).log; exit 1; }
	@grep -h "^[a-z_0-9]*: " $(LAYOUT_OUT)/$(1).log || true
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: floorplan pads macros scan_swap pdn place_global scan_stitch place_detail place
floorplan:    $(LAYOUT_OUT)/1_floorplan.odb
pads:         $(LAYOUT_OUT)/2_pads.odb
macros:       $(LAYOUT_OUT)/3_macros.odb
scan_swap:    $(LAYOUT_OUT)/4_scan_swap.odb
pdn:          $(LAYOUT_OUT)/5_pdn.odb
place_global: $(LAYOUT_OUT)/6_place_global.odb
scan_stitch:  $(LAYOUT_OUT)/6_scan_stitch.odb
place_detail: $(LAYOUT_OUT)/7_place_detail.odb
place:        $(LAYOUT_OUT)/7_place_detail.png

.PHONY: cts route_global fill route_detail final final_odb gds
cts:          $(LAYOUT_OUT)/8_cts.odb
route_global: $(LAYOUT_OUT)/9_route_global.odb
fill:         $(LAYOUT_OUT)/10_fill.odb
route_detail: $(LAYOUT_OUT)/11_route_detail.odb
final:        $(LAYOUT_OUT)/12_final.odb
final_odb:    $(LAYOUT_OUT)/final.odb
gds:          $(LAYOUT_OUT)/final.gds

$(LAYOUT_OUT)/final.def $(LAYOUT_OUT)/final.geometry: $(LAYOUT_OUT)/12_final.odb
	@test -s $@

# The final DEF with every view, as a database that sign-off reads
$(LAYOUT_OUT)/final.odb: $(LAYOUT_OUT)/final.def flow/final_odb.tcl
	@rm -f $@
	$(LAYOUT_ENV) $(OPENROAD) -no_init -exit flow/final_odb.tcl > $(LAYOUT_OUT)/final_odb.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/final_odb.log; exit 1; }
	@grep -h "^final_odb: " $(LAYOUT_OUT)/final_odb.log

# ----------------------------------------------------------------------------
# Picture of the placed design
# ----------------------------------------------------------------------------

$(LAYOUT_OUT)/7_place_detail.png: $(LAYOUT_OUT)/7_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_OUT)/7_place_detail.def PICTURE_PNG=$@ \
	  $(OPENROAD) -gui -no_init flow/picture.tcl > $(LAYOUT_OUT)/7_place_detail.picture.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_DEF    ?= $(LAYOUT_OUT)/7_place_detail.def
CHECK_CASES  := tests/cases/floorplan

.PHONY: check_floorplan check_floorplan_cases
check_floorplan: $(CHECK_DEF)
	$(LAYOUT_ENV) CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_init -exit signoff/check_floorplan.tcl

# Each bad layout of the cases must fail the check, on the item that its
# first lines name
check_floorplan_cases:
	@mkdir -p $(LAYOUT_OUT)
	@for case in $(CHECK_CASES)/*.def; do \
	  name=$$(basename $$case .def); \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  if $(LAYOUT_ENV) CHECK_DEF=$$case $(OPENROAD) -no_init -exit signoff/check_floorplan.tcl \
	       > $(LAYOUT_OUT)/check_$$name.log 2>&1; then \
	    echo "check_floorplan: $$name passed the check"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $(LAYOUT_OUT)/check_$$name.log \
	    || { echo "check_floorplan: $$name failed, but not with $$expect"; tail -5 $(LAYOUT_OUT)/check_$$name.log; exit 1; }; \
	  echo "check_floorplan: $$name fails as it must: $$(grep -m1 "^$$expect" $(LAYOUT_OUT)/check_$$name.log)"; \
	done

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------

include signoff/scan_shift.mk
include signoff/xprop.mk
include signoff/check_em.mk
include signoff/check_ring_drc.mk

# ----------------------------------------------------------------------------
# GDS: cell layouts, seal ring and density fill
# ----------------------------------------------------------------------------

KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_GDS     := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# The seal ring spans the die. The merge and the fill each leave their own
# file, so that a failed fill keeps the merged layout for a look.
$(LAYOUT_OUT)/final.gds: $(LAYOUT_OUT)/final.def $(LAYOUT_OUT)/final.geometry flow/gds.py flow/gds_fill.py
	@echo "layout: gds"
	@rm -f $@ $(LAYOUT_OUT)/sealring.gds $(LAYOUT_OUT)/merged.gds
	@set -e; read -r word x0 y0 x1 y1 < $(LAYOUT_OUT)/final.geometry; \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$(awk "BEGIN { print $$x1 - $$x0 }") -rd height=$$(awk "BEGIN { print $$y1 - $$y0 }") \
	    -rd offset_x=$$x0 -rd offset_y=$$y0 -rd output=$(abspath $(LAYOUT_OUT))/sealring.gds \
	    > $(LAYOUT_OUT)/sealring.log 2>&1
	@test -s $(LAYOUT_OUT)/sealring.gds || { tail -5 $(LAYOUT_OUT)/sealring.log; exit 1; }
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT_OUT)/final.def -rd out_file=$(LAYOUT_OUT)/merged.gds \
	  -rd top=$(TOP) -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(CELL_GDS)" -rd seal_file=$(LAYOUT_OUT)/sealring.gds \
	  > $(LAYOUT_OUT)/merged.log 2>&1 || { tail -20 $(LAYOUT_OUT)/merged.log; exit 1; }
	@grep -h "^gds: " $(LAYOUT_OUT)/merged.log
	$(KLAYOUT) -zz -r flow/gds_fill.py -rd in_file=$(LAYOUT_OUT)/merged.gds -rd out_file=$@ -rd top=$(TOP) \
	  -rd keepout="$$(sed -n 's/^keepout //p' $(LAYOUT_OUT)/final.geometry)" -rd threads=$(THREADS) \
	  -rd report=$(LAYOUT_OUT)/fill.rpt > $(LAYOUT_OUT)/fill.log 2>&1 || { tail -20 $(LAYOUT_OUT)/fill.log; exit 1; }
	@grep -h "^gds_fill: " $(LAYOUT_OUT)/fill.log

# ----------------------------------------------------------------------------
# Clock check
# ----------------------------------------------------------------------------

# Sign-off's own parasitics are read where its last whole run left them.
# The log stays beside the layout for the comparison table of revision 1.
# CLOCK_TRUNK_PORTS lists the clock ports whose trunks the layout holds to
# the trunk rule, through the test clock multiplexers. Left empty, the
# check walks the core clock's trunk alone.
CLOCK_SPEF_DIR    ?= build/signoff/gmelinite/parasitics
CLOCK_TRUNK_PORTS ?=
CLOCK_TRUNK_SETTINGS ?=

.PHONY: check_clock
check_clock: $(LAYOUT_OUT)/final.def
	$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_OUT)/final.def CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	  CLOCK_TRUNK_PORTS="$(CLOCK_TRUNK_PORTS)" CLOCK_TRUNK_SETTINGS="$(CLOCK_TRUNK_SETTINGS)" \
	  $(OPENROAD) -no_init -exit signoff/check_clock.tcl > $(LAYOUT_OUT)/check_clock.log 2>&1; \
	  status=$$?; cat $(LAYOUT_OUT)/check_clock.log; exit $$status

# The trunk case is made from the layout's own final DEF, so it runs with
# the checks of a built layout and not in CI. Each line of its expect file
# holds an item and a text, split by a bar, and the item's FAIL line must
# hold the text.
CLOCK_CASE_PORTS ?= $(or $(CLOCK_TRUNK_PORTS),clk lnk_clk ring_clk)
CLOCK_CASES_OUT  := $(LAYOUT_OUT)/check_clock_cases

.PHONY: check_clock_cases
check_clock_cases: $(LAYOUT_OUT)/final.def tests/cases/clock/make_cases.py
	@rm -rf $(CLOCK_CASES_OUT)
	$(PYTHON) tests/cases/clock/make_cases.py --def $(LAYOUT_OUT)/final.def --out $(CLOCK_CASES_OUT) \
	  --ports "$(CLOCK_CASE_PORTS)" --grade "$(GRADE)" $(if $(CLOCK_TRUNK_SETTINGS),--gate-settings $(CLOCK_TRUNK_SETTINGS))
	@status=0; \
	for case in $(CLOCK_CASES_OUT)/*.def; do \
	  name=$$(basename $$case .def); \
	  log=$(CLOCK_CASES_OUT)/$$name.log; \
	  if $(LAYOUT_ENV) CHECK_DEF=$$case CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_TRUNK_PORTS="$(CLOCK_CASE_PORTS)" \
	       CLOCK_TRUNK_SETTINGS="$(CLOCK_TRUNK_SETTINGS)" \
	       $(OPENROAD) -no_init -exit signoff/check_clock.tcl > $$log 2>&1; then \
	    echo "check_clock_cases: $$name passed the check"; status=1; continue; \
	  fi; \
	  grep -q '^[^#]' $(CLOCK_CASES_OUT)/$$name.expect \
	    || { echo "check_clock_cases: $$name expects nothing"; status=1; continue; }; \
	  missed=0; \
	  while IFS='|' read -r item text; do \
	    case "$$item" in '#'*) continue ;; esac; \
	    grep "^FAIL $$item: " $$log | grep -qF -- "$$text" \
	      || { echo "check_clock_cases: $$name failed, but $$item does not name $$text"; missed=1; }; \
	  done < $(CLOCK_CASES_OUT)/$$name.expect; \
	  if [ $$missed = 0 ]; then \
	    echo "check_clock_cases: $$name fails as it must, on:"; \
	    grep "^FAIL\|^  trunk fault" $$log | cut -c1-240 | sed 's/^/    /'; \
	  else \
	    grep "^FAIL" $$log | head -5; status=1; \
	  fi; \
	done; \
	exit $$status

# Release 1.0 holds only the core clock's trunk to the rule. The probe runs
# the check on its final layout as it stands, with the trunks of every clock
# pad, and keeps the log. Its trunk item fails, which is the finding; the
# target fails only where the check could not run or no longer finds a trunk
# net without the rule.
FROZEN_CLOCK_PORTS   := clk lnk_clk ring_clk
FROZEN_CLOCK_SDC     := constraints/gmel_func.sdc
FROZEN_CLOCK_OUT     ?= build/check_clock_frozen
FROZEN_CLOCK_LAYOUTS ?= release_1_0:build/gmelinite/final.def:build/signoff/gmelinite/parasitics

.PHONY: check_clock_frozen
check_clock_frozen:
	@mkdir -p $(FROZEN_CLOCK_OUT)
	@status=0; \
	for layout in $(FROZEN_CLOCK_LAYOUTS); do \
	  name=$${layout%%:*}; rest=$${layout#*:}; def=$${rest%%:*}; spef=$${rest#*:}; \
	  log=$(FROZEN_CLOCK_OUT)/$$name.log; \
	  test -s $$def || { echo "check_clock_frozen: $$name has no layout at $$def"; status=1; continue; }; \
	  BUILD_DIR=$(FROZEN_CLOCK_OUT) THREADS=$(THREADS) SDC=$(FROZEN_CLOCK_SDC) GRADE= CHECK_DEF=$$def \
	    CLOCK_SPEF_DIR=$$spef CLOCK_TRUNK_PORTS="$(FROZEN_CLOCK_PORTS)" \
	    $(OPENROAD) -no_init -exit signoff/check_clock.tcl > $$log 2>&1; \
	  echo "check_clock_frozen: $$name, $$(grep '^check_clock: ' $$log || echo 'no verdict'), log $$log"; \
	  grep "^FAIL\|^  trunk fault" $$log | cut -c1-240 | sed 's/^/    /'; \
	  if ! grep -q "^check_clock: " $$log || grep -q "check could not run" $$log; then \
	    echo "check_clock_frozen: the check could not run on $$name"; tail -5 $$log; status=1; \
	  elif ! grep -q "^FAIL trunk nets: " $$log; then \
	    echo "check_clock_frozen: $$name has every trunk net under the rule"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run, then every check of the project's own on the
# final layout. Each runs even where one before it failed, and the target
# fails if any of them did. The checks take the files that sign-off judged
# as they stand: a source edited during the run would otherwise rebuild
# the layout under them, and they would check another one. Held files
# count as old, so the scan shift netlist is removed first and written
# again from the judged database (a kept one had come from an earlier
# layout and failed the shift of its chains).
SIGNOFF_CHECKS += check_clock check_floorplan scan_sim xprop check_em

# The kit's DRC decks on the pad ring band with the pads' own layouts, which
# sign-off's DRC takes as black boxes, and on the band's case
SIGNOFF_CHECKS += check_ring_drc

# A layout that holds more clock pads' trunks to the rule is also seen to
# fail its trunk case
SIGNOFF_CHECKS += $(if $(CLOCK_TRUNK_PORTS),check_clock_cases)
SIGNOFF_BUILT  := $(SYNTH_OUT)/synth.v $(LAYOUT_OUT)/12_final.odb $(LAYOUT_OUT)/final.odb \
                  $(LAYOUT_OUT)/final.def $(LAYOUT_OUT)/final.gds
SIGNOFF_FINAL  := CHECK_DEF=$(LAYOUT_OUT)/final.def SCAN_DB=$(LAYOUT_OUT)/12_final.odb $(addprefix -o ,$(SIGNOFF_BUILT))

# SIGNOFF_ARGS passes words to the sign-off command, such as --record to
# renew runs/signoff.csv from a whole run. SIGNOFF_JOBS sets its parallel
# jobs; the layout keeps THREADS, on which its results depend.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff
signoff: $(SIGNOFF_BUILT)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	rm -rf $(SCAN_OUT)/placed.v $(SCAN_OUT)/placed; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_FINAL) || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include ci.mk
include flow/views.mk
include flow/pins.mk
include eco/eco.mk
include eco/rev2.mk
include eco/rev3.mk
include grade2/grade2.mk
include flow/g2.mk
include flow/rev3.mk

# Revision 1's ECO on release 1.0 (flow/eco.mk), the two metal revisions on
# it (flow/metal.mk and flow/metal2.mk) and revision 2's layout
# (flow/rev2.mk), releases 1.1, 1.4, 1.5 and 1.6, stay in the tree for their
# records but are no longer built: revision 3 is laid out anew from revision
# 2's sources and needs none of their stages.
