# ============================================================================
# views.mk    Hand-off views of the signed-off layout
# ============================================================================

VIEWS_DIR    := $(LAYOUT_OUT)/views
VIEW_CORNERS := slow typ fast
VIEW_SDC     ?= constraints/gmel_func.sdc
VIEW_MODES   := func shift mbist
VIEW_SDC_func  := constraints/gmel_func.sdc
VIEW_SDC_shift := constraints/gmel_shift.sdc
VIEW_SDC_mbist := constraints/gmel_mbist.sdc

# The sign-off run whose figures and parasitics the views carry, and the
# name of each view corner in it
SIGNOFF_OUT  ?= build/signoff/gmelinite
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Each mode's file with every file that it sources, to any depth
sdc_closure   = $(foreach sdc,$(1),$(sdc) $(call sdc_closure,$(shell sed -n 's/^[[:space:]]*source[[:space:]]\+//p' $(sdc))))
VIEW_SDCS    := $(sort $(call sdc_closure,$(foreach mode,$(VIEW_MODES),$(VIEW_SDC_$(mode)))))

VIEWS_ENV    := $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) TIMER_SETTINGS=$(TIMER_SETTINGS)
FINAL_DB     := $(LAYOUT_OUT)/12_final.odb

VIEW_FILES   := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
                $(addprefix $(VIEWS_DIR)/,$(VIEW_SDCS)) $(VIEWS_DIR)/constraints/clocks.rst \
                $(VIEWS_DIR)/pads.csv $(VIEWS_DIR)/scan_chains.csv $(VIEWS_DIR)/scan_order.csv

.PHONY: views check_views check_views_cases
views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract, netlists and clock note
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/constraints/clocks.rst &: \
    $(FINAL_DB) flow/views.tcl flow/common.tcl flow/settings/place.tcl flow/scenes.tcl $(VIEW_SDCS)
	@echo "views: abstract, netlists, clocks"
	@mkdir -p $(VIEWS_DIR)/constraints
	@rm -f $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/constraints/clocks.rst
	$(VIEWS_ENV) $(PNR) -no_init -exit flow/views.tcl > $(LAYOUT_OUT)/views.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/views.log; exit 1; }
	@grep -h "^views: " $(LAYOUT_OUT)/views.log

# ----------------------------------------------------------------------------
# Parasitics and timing model, one corner a session
# ----------------------------------------------------------------------------

# The parasitics are sign-off's own extraction of each corner
.SECONDEXPANSION:
$(VIEWS_DIR)/$(TOP)_%.spef: $(SIGNOFF_OUT)/parasitics/$$(SIGNOFF_CORNER_$$*).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(FINAL_DB) flow/views_timing.tcl flow/views_corners.tcl \
    flow/common.tcl $(VIEW_SDCS) $(TIMER_SETTINGS)
	@echo "views: timing model, $* corner"
	@rm -f $@
	$(VIEWS_ENV) VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) $(PNR) -no_init -exit flow/views_timing.tcl \
	  > $(LAYOUT_OUT)/views_timing_$*.log 2>&1 || { tail -20 $(LAYOUT_OUT)/views_timing_$*.log; exit 1; }
	@grep -h "^views_timing: " $(LAYOUT_OUT)/views_timing_$*.log

# ----------------------------------------------------------------------------
# Constraints as committed
# ----------------------------------------------------------------------------

# Kept under constraints/, so that the source lines hold from the views folder
$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Pad list and scan chains
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/pads.csv: $(FINAL_DB) flow/pads_list.tcl flow/common.tcl flow/settings/pads.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(LAYOUT_ENV) PADS_LIST=$@ $(PNR) -no_init -exit flow/pads_list.tcl > $(LAYOUT_OUT)/pads_list.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/pads_list.log; exit 1; }
	@grep -h "^pads_list: " $(LAYOUT_OUT)/pads_list.log

$(VIEWS_DIR)/scan_chains.csv $(VIEWS_DIR)/scan_order.csv &: $(FINAL_DB) flow/views_scan.tcl flow/common.tcl \
    flow/settings/scan.tcl
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/scan_chains.csv $(VIEWS_DIR)/scan_order.csv
	$(VIEWS_ENV) $(PNR) -no_init -exit flow/views_scan.tcl > $(LAYOUT_OUT)/views_scan.log 2>&1 \
	  || { tail -20 $(LAYOUT_OUT)/views_scan.log; exit 1; }
	@grep -h "^views_scan: " $(LAYOUT_OUT)/views_scan.log

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------

# Accepted verdicts of the sign-off run. A release takes PASS alone.
VIEWS_VERDICTS ?= PASS

# Slack of the read-back against sign-off's, and arrival at an output in
# a timing model against the flat netlist, in ns
VIEWS_SLACK_TOLERANCE   ?= 0.010
VIEWS_ARRIVAL_TOLERANCE ?= 0.025

# $(call check_views_run,VIEWS,FIGURES,SIGNOFF) reads back the views in
# VIEWS: every corner and mode of the netlist, parasitics and constraints,
# and every model in a wrapper, each in a session of its own that writes
# its figures to FIGURES; then the judge compares everything with the
# specifications, the layout and the sign-off run in SIGNOFF. The sessions
# run even where one before them failed, and the judge fails on the
# figures of any that did not finish.
define check_views_run
	@rm -rf $(2); mkdir -p $(2)
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    case $$mode in func) sdc=$(VIEW_SDC_func);; shift) sdc=$(VIEW_SDC_shift);; mbist) sdc=$(VIEW_SDC_mbist);; esac; \
	    VIEWS_DIR=$(abspath $(1)) TOP=$(TOP) THREADS=$(THREADS) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SDC=$$sdc \
	      TIMER_SETTINGS=$(if $(TIMER_SETTINGS),$(abspath $(TIMER_SETTINGS))) \
	      VIEWS_FIGURES=$(abspath $(2))/timing_$${corner}_$$mode.tsv \
	      $(PNR) -no_init -exit flow/views_check_timing.tcl > $(2)/timing_$${corner}_$$mode.log 2>&1 \
	      || echo "views_check: the timing session of $$corner, $$mode stopped (see $(2)/timing_$${corner}_$$mode.log)"; \
	  done; \
	  VIEWS_DIR=$(abspath $(1)) TOP=$(TOP) THREADS=$(THREADS) VIEW_CORNER=$$corner \
	    VIEWS_FIGURES=$(abspath $(2))/model_$$corner.tsv VIEWS_WRAPPER=$(abspath $(2))/wrapper_$$corner.v \
	    $(PNR) -no_init -exit flow/views_check_model.tcl > $(2)/model_$$corner.log 2>&1 \
	    || echo "views_check: the model session of $$corner stopped (see $(2)/model_$$corner.log)"; \
	done
	$(PYTHON) flow/views_check.py --views $(1) --figures $(2) --signoff $(3) --layout $(LAYOUT_OUT) \
	  --top $(TOP) --corners "$(foreach corner,$(VIEW_CORNERS),$(corner)=$(SIGNOFF_CORNER_$(corner)))" \
	  --modes "$(foreach mode,$(VIEW_MODES),$(mode)=$(VIEW_SDC_$(mode)))" --lefs "$(KIT_LEFS)" \
	  --config $(SIGNOFF_CONFIG) --verdicts "$(VIEWS_VERDICTS)" --slack-tolerance $(VIEWS_SLACK_TOLERANCE) \
	  --arrival-tolerance $(VIEWS_ARRIVAL_TOLERANCE) --timing-logs $(LAYOUT_OUT) > $(2)/judge.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^views_check" $(2)/judge.log; exit $$status
endef

check_views: $(VIEW_FILES) flow/views_check.py flow/views_check_timing.tcl flow/views_check_model.tcl $(TIMER_SETTINGS)
	$(call check_views_run,$(VIEWS_DIR),$(LAYOUT_OUT)/views_check,$(SIGNOFF_OUT))

# ----------------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------------

# Every case is a copy of the views with one file spoilt, or a sign-off
# report that judged another layout. Each must fail check_views, on every
# item that the case names.
VIEWS_CASES_DIR := $(LAYOUT_OUT)/views_cases
VIEWS_CASES     ?= $(shell $(PYTHON) tests/cases/views/make_cases.py --list)

check_views_cases: $(VIEW_FILES) flow/views_check.py flow/views_check_timing.tcl flow/views_check_model.tcl $(TIMER_SETTINGS) \
    tests/cases/views/make_cases.py
	@rm -rf $(VIEWS_CASES_DIR)
	@status=0; \
	for case in $(VIEWS_CASES); do \
	  dir=$(VIEWS_CASES_DIR)/$$case; \
	  $(PYTHON) tests/cases/views/make_cases.py --case $$case --views $(VIEWS_DIR) --signoff $(SIGNOFF_OUT) \
	    --shift-sdc $(VIEW_SDC_shift) --out $$dir > $(VIEWS_CASES_DIR).$$case.log 2>&1 || { echo "check_views_cases: $$case not made"; \
	    cat $(VIEWS_CASES_DIR).$$case.log; status=1; continue; }; \
	  if $(MAKE) --no-print-directory check_views_case CASE_VIEWS=$$dir/views CASE_SIGNOFF=$$dir/signoff \
	       CASE_FIGURES=$$dir/figures > $$dir/check.log 2>&1; then \
	    echo "check_views_cases: $$case passed the check"; status=1; continue; \
	  fi; \
	  missed=0; \
	  while read -r pattern; do \
	    grep -Eq "^FAIL $$pattern" $$dir/check.log \
	      || { echo "check_views_cases: $$case failed, but not on $$pattern"; missed=1; }; \
	  done < $$dir/expect; \
	  if [ $$missed = 0 ]; then \
	    echo "check_views_cases: $$case fails as it must, on:"; \
	    grep "^FAIL" $$dir/check.log | sed 's/^/    /'; \
	  else \
	    grep "^FAIL" $$dir/check.log | head -5; status=1; \
	  fi; \
	done; \
	exit $$status

# The check of one case, with no prerequisite, so that make never rebuilds
# a spoilt view
.PHONY: check_views_case
check_views_case:
	$(call check_views_run,$(CASE_VIEWS),$(CASE_FIGURES),$(CASE_SIGNOFF))

# ----------------------------------------------------------------------------
# Generated tables of the integration notes
# ----------------------------------------------------------------------------

DOC_TABLES     := pads.rst scan_chains.rst supply_currents.rst
DOC_TABLES_DIR ?= doc/tables
TABLES_ARGS     = --views $(VIEWS_DIR) --layout $(LAYOUT_OUT) --bond-lef $(PLATFORM_LEF)/bondpad_70x70.lef

.PHONY: doc_tables check_doc_tables check_doc_tables_cases
doc_tables: $(VIEW_FILES) flow/views_tables.py
	$(PYTHON) flow/views_tables.py $(TABLES_ARGS) --signoff $(SIGNOFF_OUT) --out doc/tables

# $(call doc_tables_compare,TABLES) writes the tables of the views as built
# and compares the copies in TABLES with them
define doc_tables_compare
	@rm -rf $(LAYOUT_OUT)/doc_tables
	$(PYTHON) flow/views_tables.py $(TABLES_ARGS) --signoff $(SIGNOFF_OUT) --out $(LAYOUT_OUT)/doc_tables
	@status=0; for table in $(DOC_TABLES); do \
	  if cmp -s $(LAYOUT_OUT)/doc_tables/$$table $(1)/$$table; then \
	    echo "check_doc_tables: $$table matches the views"; \
	  else \
	    echo "check_doc_tables: $$table differs from the views (make doc_tables)"; \
	    diff $(1)/$$table $(LAYOUT_OUT)/doc_tables/$$table | head -10; status=1; \
	  fi; \
	done; exit $$status
endef

# The committed tables must be those of the views as built
check_doc_tables: $(VIEW_FILES) flow/views_tables.py
	$(call doc_tables_compare,doc/tables)

# Two bad inputs: tables with one bond pad moved by 1 um must differ, and a
# sign-off report whose power the pad currents do not add up to must stop
# the generator. The comparison of the case runs without prerequisites, so
# that make rebuilds nothing under it.
TABLES_CASE := $(LAYOUT_OUT)/doc_tables_case

.PHONY: compare_doc_tables
compare_doc_tables:
	$(call doc_tables_compare,$(DOC_TABLES_DIR))

check_doc_tables_cases: $(VIEW_FILES) flow/views_tables.py
	@rm -rf $(TABLES_CASE); mkdir -p $(TABLES_CASE)/tables $(TABLES_CASE)/signoff/ir
	@cp $(addprefix doc/tables/,$(DOC_TABLES)) $(TABLES_CASE)/tables
	@sed -i '0,/ 105\.0 /s// 106.0 /' $(TABLES_CASE)/tables/pads.rst
	@if $(MAKE) --no-print-directory compare_doc_tables DOC_TABLES_DIR=$(TABLES_CASE)/tables \
	     > $(TABLES_CASE)/moved.log 2>&1; then \
	  echo "check_doc_tables_cases: a moved bond pad passed"; exit 1; \
	fi
	@grep "differs" $(TABLES_CASE)/moved.log
	@sed 's/"power_mw": \([0-9][0-9.]*\),/"power_mw": 1\1,/' $(SIGNOFF_OUT)/report.json > $(TABLES_CASE)/signoff/report.json
	@ln -s $(abspath $(SIGNOFF_OUT))/ir/VDD.current.csv $(abspath $(SIGNOFF_OUT))/ir/VSS.current.csv $(TABLES_CASE)/signoff/ir
	@if $(PYTHON) flow/views_tables.py $(TABLES_ARGS) --signoff $(TABLES_CASE)/signoff --out $(TABLES_CASE)/out \
	     > $(TABLES_CASE)/power.log 2>&1; then \
	  echo "check_doc_tables_cases: pad currents that miss the power passed"; exit 1; \
	fi
	@tail -1 $(TABLES_CASE)/power.log
	@echo "check_doc_tables_cases: both bad inputs fail as they must"

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# The 1,600-pixel view of the final layout, reduced to 640 pixels
.PHONY: doc_picture power_grid_picture
DOC_PICTURE ?= doc/layout.png

doc_picture: $(LAYOUT_OUT)/final.def flow/picture.tcl
	@rm -f $(LAYOUT_OUT)/final.png
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_OUT)/final.def PICTURE_PNG=$(LAYOUT_OUT)/final.png \
	  $(OPENROAD) -gui -no_init flow/picture.tcl > $(LAYOUT_OUT)/final.picture.log 2>&1
	convert $(LAYOUT_OUT)/final.png -resize 640x640 -strip PNG8:$(DOC_PICTURE)

# The supply grid on the top metals, with the core ring and the keep-out's
# ring segments, for the design specification
# The GUI exits with 0 after an error, so the picture's presence is the
# test
power_grid_picture: $(LAYOUT_OUT)/final.def flow/picture.tcl
	@rm -f $(LAYOUT_OUT)/power_grid.png
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_OUT)/final.def PICTURE_PNG=$(LAYOUT_OUT)/power_grid.png \
	  PICTURE_LAYERS="TopMetal1 TopMetal2" PICTURE_SIZE=1000 \
	  $(OPENROAD) -gui -no_init flow/picture.tcl > $(LAYOUT_OUT)/power_grid.picture.log 2>&1
	@test -s $(LAYOUT_OUT)/power_grid.png || { tail -5 $(LAYOUT_OUT)/power_grid.picture.log; exit 1; }
	convert $(LAYOUT_OUT)/power_grid.png -strip PNG8:doc/power_grid.png
