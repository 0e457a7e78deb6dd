# ============================================================================
# rev2.mk    Revision 2 sources patched from revision 1
# ============================================================================

REV2_OUT     ?= build/rev2
REV2_SRC     := $(REV2_OUT)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_SDC_DIR := constraints/rev2

# The patched RTL, package first, for
# make synth SYNTH_OUT=build/rev2 RTL_FILES="$(REV2_RTL_FILES)"
REV2_RTL_FILES = $(if $(wildcard $(REV2_OUT)/design.json), \
                   $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(REV2_OUT)/design.json), \
                   $(addprefix $(REV2_SRC)/,$(RTL_FILES)))

# The bench that the sign-off bench check of revision 2 builds
REV2_BENCH_OUT ?= build/so_rev2_bench
REV2_BENCH     ?= $(REV2_BENCH_OUT)/bench/obj/bench

.PHONY: rev2_sources rev2_model rev2_bench rev2_bad

rev2_sources: $(REV2_OUT)/design.json

# ----------------------------------------------------------------------------
# Patched copy, its vectors and its design description
# ----------------------------------------------------------------------------

$(REV2_OUT)/sources.stamp: content_check $(REV1_OUT)/design.json
	$(call content_stamp,$(REV1_OUT)/design.json $(REV1_OUT)/sources.stamp $(REV2_PATCHES) eco/rev1_design.py \
	  $(REV2_SDC_DIR)/gmel_func.sdc,rev2)

# Revision 2 takes revision 1's patched copy and its own patches after
# revision 1's, which stay as they are. A hunk that does not apply exactly
# stops the copy.
$(REV2_OUT)/design.json: $(REV2_OUT)/sources.stamp
	@echo "rev2: copy of revision 1 and patches"
	@rm -rf $(REV2_SRC) $@
	@mkdir -p $(REV2_OUT)
	@cp -r $(REV1_SRC) $(REV2_SRC)
	@find $(REV2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for file in $(REV2_PATCHES); do \
	  echo "rev2: $$file"; \
	  patch -p1 -d $(REV2_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file; \
	done
	@echo "rev2: vectors"
	@$(PYTHON) $(REV2_SRC)/tests/cases/gen_cases.py > $(REV2_OUT)/vectors.log 2>&1 \
	  || { tail -20 $(REV2_OUT)/vectors.log; exit 1; }
	@cat $(REV2_OUT)/vectors.log
	$(PYTHON) eco/rev1_design.py $(REV2_SRC) $@ --sdc $(REV2_SDC_DIR)/gmel_func.sdc

# ----------------------------------------------------------------------------
# Checks of the patched copy
# ----------------------------------------------------------------------------

rev2_model: rev2_sources
	$(PYTHON) -m unittest discover -s $(REV2_SRC)/tests/model

rev2_bench: rev2_sources
	$(SIGNOFF) run signoff/gmelinite_rev2.toml -D out=$(REV2_OUT) --only lock,design,bench -j $(THREADS) --out $(REV2_BENCH_OUT)

# Every bad run of the patched vectors must fail on the patched bench
rev2_bad: rev2_sources
	@test -x $(REV2_BENCH) || { echo "rev2: no bench at $(REV2_BENCH); run make rev2_bench first"; exit 1; }
	$(MAKE) --no-print-directory -C $(REV2_SRC)/tests/cases bad ROOT=$(CURDIR) \
	  BENCH=$(abspath $(REV2_BENCH)) LOGS=$(abspath $(REV2_OUT)/bad_cases)

# ----------------------------------------------------------------------------
# Revision 2's coincidence run on revision 1
# ----------------------------------------------------------------------------

.PHONY: rev2_before_cases

# Revision 1's bench, which the sign-off bench check of revision 1 builds,
# must fail coinc_wrap on the coincident record that revision 1 sends for
# line 18. Revision 1 reads its own ID first, so the run keeps going past
# that failure, and the bench reaches revision 2's vectors from its own
# vector folder.
REV2_BEFORE_RECORD := unexpected coincident record c004b6110081 coincident seg 0 line 18 col 865 len 4
REV2_BEFORE_CASES   = $(shell $(PYTHON) -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' \
                        $(REV2_SRC)/tests/cases $(REV1_SRC)/tests/cases)

rev2_before_cases: rev2_sources
	@test -x $(REV1_BENCH) || { echo "rev2: no revision 1 bench at $(REV1_BENCH); run its sign-off bench check first"; exit 1; }
	@$(REV1_BENCH) +verilator+seed+1 +keep_going +test=$(REV2_BEFORE_CASES)/coinc_wrap +period_ns=8.511 \
	  > $(REV2_OUT)/before_coinc_wrap.log 2>&1 || true
	@if grep -q "BENCH PASS" $(REV2_OUT)/before_coinc_wrap.log; then \
	  echo "rev2: coinc_wrap passed on revision 1"; exit 1; \
	fi
	@grep -q "BENCH FAIL.*$(REV2_BEFORE_RECORD)" $(REV2_OUT)/before_coinc_wrap.log \
	  || { echo "rev2: coinc_wrap failed otherwise on revision 1"; grep "BENCH FAIL" $(REV2_OUT)/before_coinc_wrap.log | head -3; exit 1; }
	@echo "rev2: coinc_wrap fails on revision 1 as it must: $$(grep -o "$(REV2_BEFORE_RECORD).*" $(REV2_OUT)/before_coinc_wrap.log)"

# ----------------------------------------------------------------------------
# Unit benches of the patched copy
# ----------------------------------------------------------------------------

.PHONY: rev2_units

# The reset sweep over the ring and the link FIFO with its bad inputs, the
# control benches and the output benches, built from the copy's RTL. The
# channel benches are left out: their lint step stops on the macro models'
# warnings in revision 1's copy as well.
rev2_units: rev2_sources
	$(MAKE) --no-print-directory -C $(REV2_SRC)/tests/unit/reset all
	$(MAKE) --no-print-directory -C $(REV2_SRC)/tests/unit/ctrl all
	$(MAKE) --no-print-directory -C $(REV2_SRC)/tests/unit/out all
