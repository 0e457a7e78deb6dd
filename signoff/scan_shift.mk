# ============================================================================
# scan_shift.mk    Scan shift simulation of the placed netlist
# ============================================================================

VERILATOR    ?= verilator
YOSYS        ?= yosys

SCAN_DB      ?= $(LAYOUT_OUT)/7_place_detail.odb
SCAN_CHAINS  ?= $(LAYOUT_OUT)/scan_chains.txt
SCAN_OUT     ?= $(LAYOUT_OUT)/scan_shift
SCAN_SEED    ?= 1
SCAN_BROKEN  ?= 3

# Verilator runs the cells as the functions of the typical Liberty files.
# The clock gate, which those files give as a state table, has its own
# model in the testbench.
TYP_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_IO_LIB   := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
MACRO_MODELS := tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v

SCAN_VERILATOR_FLAGS := --binary --timing -j 2 --x-initial unique --x-assign unique \
                        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top scan_shift_tb

# ----------------------------------------------------------------------------
# Models and netlists
# ----------------------------------------------------------------------------

$(SCAN_OUT)/cells.v: $(TYP_CELL_LIB) $(TYP_IO_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SCAN_OUT)/cells.log -p "read_liberty -ignore_miss_func $(TYP_CELL_LIB); \
	  read_liberty -ignore_miss_func $(TYP_IO_LIB); write_verilog -noattr $@"

$(SCAN_OUT)/placed.v: $(SCAN_DB) $(SCAN_CHAINS) signoff/scan_shift.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ SCAN_STUBS=$(SCAN_OUT)/stubs.v \
	  $(PNR) -no_init -exit signoff/scan_shift.tcl > $(SCAN_OUT)/placed.log 2>&1 \
	  || { tail -20 $(SCAN_OUT)/placed.log; exit 1; }

$(SCAN_OUT)/stubs.v: $(SCAN_OUT)/placed.v

$(SCAN_OUT)/broken.v: $(SCAN_OUT)/placed.v $(SCAN_CHAINS) tests/cases/scan/break_link.py
	$(PYTHON) tests/cases/scan/break_link.py --chain $(SCAN_BROKEN) $(SCAN_OUT)/placed.v $(SCAN_CHAINS) $@

# ----------------------------------------------------------------------------
# Testbench builds
# ----------------------------------------------------------------------------

define scan_build
$(SCAN_OUT)/$(1)/sim: $(SCAN_OUT)/$(1).v $(SCAN_OUT)/cells.v $(SCAN_OUT)/stubs.v signoff/scan_shift.sv $(MACRO_MODELS)
	@rm -rf $(SCAN_OUT)/$(1)
	$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --Mdir $(SCAN_OUT)/$(1) -o sim signoff/scan_shift.sv \
	  $(SCAN_OUT)/cells.v $(SCAN_OUT)/stubs.v $(SCAN_OUT)/$(1).v $(MACRO_MODELS) > $(SCAN_OUT)/$(1).build.log 2>&1 \
	  || { tail -20 $(SCAN_OUT)/$(1).build.log; exit 1; }
endef

$(eval $(call scan_build,placed))
$(eval $(call scan_build,broken))

SCAN_RUN = $(SCAN_OUT)/$(1)/sim +chains=$(SCAN_CHAINS) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
             > $(SCAN_OUT)/$(1).sim.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: scan_sim scan_sim_cases

scan_sim: $(SCAN_OUT)/placed/sim $(SCAN_CHAINS)
	@$(call SCAN_RUN,placed); status=$$?; \
	  grep "^scan_shift: " $(SCAN_OUT)/placed.sim.log; \
	  test $$status -eq 0 && grep -q "^scan_shift: PASS" $(SCAN_OUT)/placed.sim.log

# The copy with one link cut must fail, on that chain alone
scan_sim_cases: $(SCAN_OUT)/broken/sim $(SCAN_CHAINS)
	@if $(call SCAN_RUN,broken); then \
	  echo "scan_sim_cases: the broken chain passed"; exit 1; \
	fi
	@grep "^scan_shift: " $(SCAN_OUT)/broken.sim.log
	@grep -q "^scan_shift: FAIL" $(SCAN_OUT)/broken.sim.log
	@grep "^scan_shift: chain [0-9]  length" $(SCAN_OUT)/broken.sim.log | awk -v broken=$(SCAN_BROKEN) \
	  '{ if (($$3 == broken) != ($$9 > 0)) bad = 1 } END { exit bad }' \
	  || { echo "scan_sim_cases: the errors are not on chain $(SCAN_BROKEN) alone"; exit 1; }
	@echo "scan_sim_cases: the cut in chain $(SCAN_BROKEN) fails as it must"
