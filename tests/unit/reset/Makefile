# ============================================================================
# Makefile    Reset sweep over the clock crossings
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/rtl_reset/unit
RTL       := $(ROOT)/rtl
CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERILATOR ?= verilator
VFLAGS    := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique
SEEDS     ?= 1 2 3 4 5 6 7 8

KIT_CELLS := -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v
SOURCES   := $(RTL)/gmel_pkg.sv $(RTL)/gmel_sync.sv $(RTL)/gmel_clk_mux.sv $(RTL)/gmel_clk_rst.sv \
             $(RTL)/gmel_ring.sv $(RTL)/gmel_regs.sv $(RTL)/gmel_link_rx.sv $(RTL)/gmel_link_fifo.sv \
             reset_tb.sv

SIM       := $(BUILD)/reset_tb/reset_tb
RUN_ARGS   = +seed=$(1) +verilator+seed+$(1) +verilator+rand+reset+2

.PHONY: all sweep faults clean

all: sweep faults

$(SIM): $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top reset_tb --Mdir $(BUILD)/reset_tb -o reset_tb $(SOURCES) $(KIT_CELLS) \
	  > $(BUILD)/reset_tb.build.log 2>&1 || (tail -30 $(BUILD)/reset_tb.build.log; exit 1)

# ---------------------------------------------------------------------------
# Sweep, one clock draw a seed
# ---------------------------------------------------------------------------

sweep: $(SIM)
	@status=0; for seed in $(SEEDS); do \
	  $(SIM) $(call RUN_ARGS,$$seed) > $(BUILD)/sweep_$$seed.log 2>&1 || status=1; \
	  grep "^reset_tb: \|%Error" $(BUILD)/sweep_$$seed.log | tail -14; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Bad inputs, each of which must stop the sweep
# ---------------------------------------------------------------------------

# $(call fault,NAME,TRANSFERS,MESSAGE) runs the sweep with +fault=NAME and
# passes only if it fails with MESSAGE
define fault
	@if $(SIM) $(call RUN_ARGS,1) +fault=$(1) +transfers=$(2) > $(BUILD)/fault_$(1).log 2>&1; then \
	  echo "reset_tb: fault $(1) passed the sweep"; exit 1; \
	fi
	@grep -q "$(3)" $(BUILD)/fault_$(1).log \
	  || { echo "reset_tb: fault $(1) failed, but not on '$(3)'"; tail -5 $(BUILD)/fault_$(1).log; exit 1; }
	@echo "reset_tb: fault $(1) caught: $$(grep -m1 "$(3)" $(BUILD)/fault_$(1).log | sed 's/.*reset_tb: //')"
endef

# A first frame on the ring domain's release edge and a first line one edge
# before the fifth after the FIFO's release are both lost, and a FIFO write
# side left out of the soft resets leaves stale words to count
faults: $(SIM)
	$(call fault,early_frame,ring,first write after reset)
	$(call fault,early_line,fifo,first line after reset)
	$(call fault,fifo_wr_reset,fifo,written since its reset)

clean:
	rm -rf $(BUILD)
