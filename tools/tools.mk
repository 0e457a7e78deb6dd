# ============================================================================
# tools.mk    Design tool commands and their installation check
# ============================================================================

GATESYN      ?= gatesyn
EQCHECK      ?= eqcheck
SIGNOFF      ?= signoff
PNR          ?= laypnr
PYTHON       ?= python3

# Sourced by the layout tool's sessions whose timing is compared with
# sign-off's
TIMER_SETTINGS ?= tools/timer.tcl

# Sourced by the metal revision's detailed route for its antenna cure
ROUTE_BRIDGES  ?= tools/route_bridges.tcl

TOP          := gmel_chip
ORIENTATIONS ?= 2
THREADS      ?= 4
SYNTH_OUT    ?= build/gmelinite
SYNTH_SDC    ?= constraints/gmel_func.sdc
SIGNOFF_CONFIG ?= signoff/gmelinite.toml

# ----------------------------------------------------------------------------
# Kit views, slow corner
# ----------------------------------------------------------------------------

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
SLOW_LIBS    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# design.json lists the sources; before it exists, every RTL file with the
# package first
ifneq ($(wildcard design.json),)
RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES    := rtl/gmel_pkg.sv $(filter-out rtl/gmel_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES :=
endif

SDC_FILES    := $(wildcard constraints/*.sdc)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs or the words of
# its command change, so a new date alone redoes no stage. Each update
# writes a file named by its own shell's process ID, as two makes in one
# folder can update one stamp at once and must not share a file.
define content_stamp
	@mkdir -p $(@D)
	@fresh=$@.new.$$$$; \
	{ sha256sum $(1); printf '%s\n' $(2); } > $$fresh; \
	if cmp -s $$fresh $@; then rm $$fresh; else mv $$fresh $@; fi
endef

.PHONY: content_check
content_check:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_WORDS  := top $(TOP) orientations "$(ORIENTATIONS)" threads $(THREADS) \
                out $(SYNTH_OUT) sdc $(SYNTH_SDC) lef $(TECH_LEF) \
                liberty "$(SLOW_LIBS)" include "$(RTL_INCLUDES)" files "$(RTL_FILES)"

$(SYNTH_OUT)/synth.stamp: content_check
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIBS) $(TECH_LEF),$(TOP) $(ORIENTATIONS) $(SYNTH_SDC))

$(SYNTH_OUT)/synth.v: $(SYNTH_OUT)/synth.stamp
	rm -rf $(SYNTH_OUT)/stages
	$(GATESYN) tools/synth.tcl $(SYNTH_WORDS) > $(SYNTH_OUT)/synth.log 2>&1
	@grep -h . $(SYNTH_OUT)/synth_counts.txt

.PHONY: synth
synth: $(SYNTH_OUT)/synth.v

# The RTL elaborated flat, with library cells kept as instances, so that
# the cells that the RTL places itself can be counted; $(1) is the sources
define rtl_elaboration
	@mkdir -p $(@D)
	$(GATESYN) elab --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) -o $@ $(1) > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job runs in a real folder with its inputs one folder below, as the
# checker refuses paths through links and inputs beside the job
EQ_NETLIST   ?= $(SYNTH_OUT)/synth.v
EQ_STAGES    ?= $(SYNTH_OUT)/stages
EQ_NAME      ?= synth
EQ_CONSTANTS ?=
EQ_DIR       := $(SYNTH_OUT)/eqcheck/$(EQ_NAME)
EQ_WALL_S    ?= 3600
EQ_CLOCKS    ?= clk, lnk_clk, ring_clk
EQ_PHYSICAL  ?= bondpad_70x70 sg13g2_Filler[0-9]+ sg13g2_Corner

$(EQ_DIR)/eqcheck.stamp: content_check $(EQ_NETLIST)
	$(call content_stamp,$(RTL_FILES) $(EQ_NETLIST) tools/eqcheck.sh $(SLOW_LIBS),$(TOP) $(ORIENTATIONS) $(EQ_CONSTANTS) $(EQ_WALL_S) $(EQ_CLOCKS) $(EQ_PHYSICAL))

$(EQ_DIR)/eqcheck.pass: $(EQ_DIR)/eqcheck.stamp
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck.sh $(EQ_DIR) $(TOP) "$(ORIENTATIONS)" \
	  $(EQ_NETLIST) "$(EQ_STAGES)" "$(EQ_CONSTANTS)" $(EQ_WALL_S) $(THREADS) "$(SLOW_LIBS)" "$(RTL_FILES)" \
	  "$(EQ_CLOCKS)" "$(EQ_PHYSICAL)"
	touch $@

.PHONY: equivalence
equivalence: $(EQ_DIR)/eqcheck.pass

# ----------------------------------------------------------------------------
# Early sign-off of the constraints on the synthesized netlist
# ----------------------------------------------------------------------------

EARLY_OUT    ?= $(SYNTH_OUT)/early

.PHONY: early
early: $(SYNTH_OUT)/synth.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_OUT)/synth.v --out $(EARLY_OUT) -j $(THREADS)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

SIM          ?= poppy

# $(call four_state_sim,TOP,THREADS,SOURCES,LIBRARIES,PLUSARGS) runs a
# gate-level netlist with the cell models' timing off, every register
# unknown at the start and LIBRARIES read as cell libraries
four_state_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(2) --build-threads $(2) \
                   --top $(1) $(3) $(addprefix -v ,$(4)) $(5)

# ----------------------------------------------------------------------------
# Installation check
# ----------------------------------------------------------------------------

# Every design tool of the flow must be on PATH and answer --version
TOOL_COMMANDS  = $(GATESYN) $(PNR) $(SIM) $(EQCHECK)

.PHONY: tools_check
tools_check:
	@status=0; \
	for command in $(TOOL_COMMANDS); do \
	  if ! command -v $$command >/dev/null 2>&1; then \
	    echo "tools_check: $$command is not installed"; status=1; \
	  elif ! version=$$($$command --version 2>&1); then \
	    echo "tools_check: $$command --version failed"; status=1; \
	  else \
	    echo "tools_check: $$version"; \
	  fi; \
	done; \
	exit $$status
