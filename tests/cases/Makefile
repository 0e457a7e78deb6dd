# ============================================================================
# Makefile    Bad vectors that the testbench must fail
# ============================================================================

ROOT   := $(abspath ../..)
BENCH  ?= $(ROOT)/build/signoff/gmelinite/bench/obj/bench
PERIOD ?= 8.511
LOGS   ?= $(ROOT)/build/bad_cases

BAD_CASES := bist_early bist_late bist_command_early rpt_early rpt_late

# Message that each bad case must raise
MESSAGE_bist_early         := STATUS read on core cycle 20583 after the mark, expected 0001
MESSAGE_bist_late          := STATUS read on core cycle 20584 after the mark, expected 0002
MESSAGE_bist_command_early := STATUS read on core cycle 20583 after the mark, expected 0001
MESSAGE_rpt_early          := first rpt_clk rise on clk edge 3 after rst_n rose, not 2
MESSAGE_rpt_late           := first rpt_clk rise on clk edge 3 after rst_n rose, not 4

.PHONY: bad $(addprefix bad_,$(BAD_CASES))

bad: $(addprefix bad_,$(BAD_CASES))

# The bench is the one that the sign-off bench check builds (BENCH=...)
$(addprefix bad_,$(BAD_CASES)): bad_%:
	@mkdir -p $(LOGS)
	@cd $(ROOT) && $(BENCH) +verilator+seed+1 +test=bad/$* +period_ns=$(PERIOD) > $(LOGS)/$*.log 2>&1; \
	if grep -q "BENCH FAIL.*$(MESSAGE_$*)" $(LOGS)/$*.log && ! grep -q "BENCH PASS" $(LOGS)/$*.log; then \
	  echo "PASS bad/$*: $(MESSAGE_$*)"; \
	else \
	  echo "FAIL bad/$*: no BENCH FAIL with '$(MESSAGE_$*)', see $(LOGS)/$*.log"; exit 1; \
	fi
