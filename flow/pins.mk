# ============================================================================
# pins.mk    Pin timing and power tables from sign-off
# ============================================================================

# The targets read the output of a whole sign-off run of the layout in
# LAYOUT_OUT, and rewrite committed tables.
SIGNOFF_OUT    ?= build/signoff/gmelinite
PINS_OUT       ?= build/pins

.PHONY: pin_timing pin_timing_cases power_groups power_groups_cases

# ----------------------------------------------------------------------------
# Timing at the pins, one corner a session
# ----------------------------------------------------------------------------

PIN_SDC        ?= constraints/gmel_func.sdc
PIN_CORNERS    := slow_1p08V_125C fast_1p32V_m40C
PIN_FIGURES    := $(foreach corner,$(PIN_CORNERS),$(PINS_OUT)/$(corner).tsv)
PIN_TABLES     := doc/pin_timing_table.rst doc/ring_chain_table.rst

PIN_ENV         = SIGNOFF_DIR=$(SIGNOFF_OUT) PIN_SDC=$(PIN_SDC) THREADS=$(THREADS)

# The figures are measured again when the script, the constraints, the
# sign-off run or the folder that it is read from change
$(PINS_OUT)/pins.stamp: content_check
	$(call content_stamp,flow/pin_timing.tcl $(SDC_FILES) $(SIGNOFF_OUT)/report.json,$(SIGNOFF_OUT) $(PIN_SDC))

$(PINS_OUT)/%.tsv: $(PINS_OUT)/pins.stamp
	@mkdir -p $(@D)
	@rm -f $@
	$(PIN_ENV) PIN_CORNER=$* PIN_OUT=$@ $(OPENROAD) -no_init -exit flow/pin_timing.tcl > $(PINS_OUT)/$*.log 2>&1 \
	  || { tail -5 $(PINS_OUT)/$*.log; exit 1; }
	@grep -h "^pin_timing: " $(PINS_OUT)/$*.log

pin_timing: $(PIN_FIGURES) flow/pin_table.py
	$(PYTHON) flow/pin_table.py --slow $(word 1,$(PIN_FIGURES)) --fast $(word 2,$(PIN_FIGURES)) \
	  --signoff $(SIGNOFF_OUT) --layout $(LAYOUT_OUT) --pins $(word 1,$(PIN_TABLES)) --chain $(word 2,$(PIN_TABLES))

# Each case must fail with the line that it expects. A case names a
# parasitics file, constraints, slow-corner figures or a layout folder to
# use in place of the run's own; @SIGNOFF@ stands for SIGNOFF_OUT. Cases
# that change neither parasitics nor constraints reuse the figures of the
# run.
PIN_CASES      := tests/cases/pins
PIN_CASES_OUT  ?= $(PINS_OUT)/cases

pin_timing_cases: $(PIN_FIGURES)
	@rm -rf $(PIN_CASES_OUT)
	@mkdir -p $(PIN_CASES_OUT)
	@for case in $(PIN_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  field() { sed -n "s/^# $$1 //p" $$case | sed "s|@SIGNOFF@|$(SIGNOFF_OUT)|g"; }; \
	  expect=$$(field expect); spef=$$(field spef); sdc=$$(field sdc); layout=$$(field layout); \
	  figures=$$(field figures); \
	  test -n "$$expect" || { echo "pin_timing_cases: $$name states no expected line"; exit 1; }; \
	  log=$(PIN_CASES_OUT)/$$name.log; slow=$${figures:-$(word 1,$(PIN_FIGURES))}; status=0; : > $$log; \
	  if [ -n "$$spef$$sdc" ]; then \
	    slow=$(PIN_CASES_OUT)/$$name.tsv; \
	    env $(PIN_ENV) PIN_CORNER=$(word 1,$(PIN_CORNERS)) PIN_OUT=$$slow $${sdc:+PIN_SDC=$$sdc} $${spef:+PIN_SPEF=$$spef} \
	      $(OPENROAD) -no_init -exit flow/pin_timing.tcl > $$log 2>&1 || status=1; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    $(PYTHON) flow/pin_table.py --slow $$slow --fast $(word 2,$(PIN_FIGURES)) --signoff $(SIGNOFF_OUT) \
	      --layout $${layout:-$(LAYOUT_OUT)} --pins $(PIN_CASES_OUT)/$$name.pins.rst \
	      --chain $(PIN_CASES_OUT)/$$name.chain.rst >> $$log 2>&1 || status=1; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "pin_timing_cases: $$name passed"; exit 1; fi; \
	  line=$$(grep -m1 -F "$$expect" $$log); \
	  test -n "$$line" || { echo "pin_timing_cases: $$name failed, but not with '$$expect'"; tail -3 $$log; exit 1; }; \
	  echo "pin_timing_cases: $$name fails as it must: $$line"; \
	done

# ----------------------------------------------------------------------------
# Workload power by group and unit
# ----------------------------------------------------------------------------

POWER_TABLES   := runs/power_tables.rst
POWER_LEFS     := $(KIT_LEFS)

power_groups: flow/power_groups.py
	$(PYTHON) flow/power_groups.py --signoff $(SIGNOFF_OUT) --lef $(POWER_LEFS) --out $(POWER_TABLES)

# The committed cases must equal their generator's output, and each must
# end as its file "expect" says
POWER_CASES     := tests/cases/power
POWER_CASES_OUT ?= $(PINS_OUT)/power_cases

power_groups_cases:
	@rm -rf $(POWER_CASES_OUT)
	@mkdir -p $(POWER_CASES_OUT)/cases
	@$(PYTHON) $(POWER_CASES)/make_cases.py $(POWER_CASES_OUT)/cases
	@diff -r -x make_cases.py -x __pycache__ $(POWER_CASES) $(POWER_CASES_OUT)/cases \
	  || { echo "power_groups_cases: $(POWER_CASES) differs from its generator's output"; exit 1; }
	@for case in $(POWER_CASES)/*/; do \
	  name=$$(basename $$case); \
	  expect=$$(cat $$case/expect); \
	  test -n "$$expect" || { echo "power_groups_cases: $$name states no expected line"; exit 1; }; \
	  $(PYTHON) flow/power_groups.py --signoff $$case --lef $(POWER_LEFS) --out $(POWER_CASES_OUT)/$$name.rst \
	    > $(POWER_CASES_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  case "$$expect" in "power_groups: "*"agrees"*) want=0 ;; *) want=1 ;; esac; \
	  if [ $$status -ne $$want ]; then \
	    echo "power_groups_cases: $$name ended with $$status, not $$want"; tail -3 $(POWER_CASES_OUT)/$$name.log; exit 1; \
	  fi; \
	  line=$$(grep -m1 -F "$$expect" $(POWER_CASES_OUT)/$$name.log); \
	  test -n "$$line" || { echo "power_groups_cases: $$name did not print '$$expect'"; tail -3 $(POWER_CASES_OUT)/$$name.log; exit 1; }; \
	  echo "power_groups_cases: $$name ends as it must: $$line"; \
	done
