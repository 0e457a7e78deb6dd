# ============================================================================
# rev3.mk    Revision 3 sources patched from revision 2
# ============================================================================

REV3_OUT     ?= build/rev3
REV3_SRC     := $(REV3_OUT)/src
REV3_PATCHES := $(sort $(wildcard eco/rev3/*.patch))
REV3_SDC_DIR := constraints/rev3

# The patched RTL, package first
REV3_RTL_FILES = $(if $(wildcard $(REV3_OUT)/design.json), \
                   $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(REV3_OUT)/design.json), \
                   $(addprefix $(REV3_SRC)/,$(RTL_FILES)))

# The bench that the sign-off bench check of revision 3 builds
REV3_BENCH_OUT ?= build/so_rev3_bench
REV3_BENCH     ?= $(REV3_BENCH_OUT)/bench/obj/bench

.PHONY: rev3_sources rev3_model rev3_bench rev3_bad

rev3_sources: $(REV3_OUT)/design.json

# ----------------------------------------------------------------------------
# Patched copy, its vectors and its design description
# ----------------------------------------------------------------------------

$(REV3_OUT)/sources.stamp: content_check $(REV2_OUT)/design.json
	$(call content_stamp,$(REV2_OUT)/design.json $(REV2_OUT)/sources.stamp $(REV3_PATCHES) eco/rev1_design.py \
	  $(REV3_SDC_DIR)/gmel_func.sdc,rev3)

# Revision 3 takes revision 2's patched copy and its own patches after
# revision 2's, which stay as they are. A hunk that does not apply exactly
# stops the copy.
$(REV3_OUT)/design.json: $(REV3_OUT)/sources.stamp
	@echo "rev3: copy of revision 2 and patches"
	@rm -rf $(REV3_SRC) $@
	@mkdir -p $(REV3_OUT)
	@cp -r $(REV2_SRC) $(REV3_SRC)
	@find $(REV3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for file in $(REV3_PATCHES); do \
	  echo "rev3: $$file"; \
	  patch -p1 -d $(REV3_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file; \
	done
	@echo "rev3: vectors"
	@$(PYTHON) $(REV3_SRC)/tests/cases/gen_cases.py > $(REV3_OUT)/vectors.log 2>&1 \
	  || { tail -20 $(REV3_OUT)/vectors.log; exit 1; }
	@cat $(REV3_OUT)/vectors.log
	$(PYTHON) eco/rev1_design.py $(REV3_SRC) $@ --sdc $(REV3_SDC_DIR)/gmel_func.sdc

# ----------------------------------------------------------------------------
# Checks of the patched copy
# ----------------------------------------------------------------------------

rev3_model: rev3_sources
	$(PYTHON) -m unittest discover -s $(REV3_SRC)/tests/model

rev3_bench: rev3_sources
	$(SIGNOFF) run signoff/gmelinite_rev3.toml -D out=$(REV3_OUT) --only lock,design,bench -j $(THREADS) --out $(REV3_BENCH_OUT)

# Every bad run of the patched vectors must fail on the patched bench
rev3_bad: rev3_sources
	@test -x $(REV3_BENCH) || { echo "rev3: no bench at $(REV3_BENCH); run make rev3_bench first"; exit 1; }
	$(MAKE) --no-print-directory -C $(REV3_SRC)/tests/cases bad ROOT=$(CURDIR) \
	  BENCH=$(abspath $(REV3_BENCH)) LOGS=$(abspath $(REV3_OUT)/bad_cases)

# ----------------------------------------------------------------------------
# Revision 3's lost-line run on revision 2
# ----------------------------------------------------------------------------

.PHONY: rev3_before_cases

# Revision 2's bench, which the sign-off bench check of revision 2 builds,
# must fail coinc_lost on the coincident record that revision 2 sends for
# line 15 after the line lost to a link reset. Revision 2 reads its own ID
# first, so the run keeps going past that failure, and the bench reaches
# revision 3's vectors from its own vector folder.
REV3_BEFORE_RECORD := unexpected coincident record c003ce5103bf coincident seg 0 line 15 col 229 len 4
REV3_BEFORE_CASES   = $(shell $(PYTHON) -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' \
                        $(REV3_SRC)/tests/cases $(REV2_SRC)/tests/cases)

rev3_before_cases: rev3_sources
	@test -x $(REV2_BENCH) || { echo "rev3: no revision 2 bench at $(REV2_BENCH); run its sign-off bench check first"; exit 1; }
	@$(REV2_BENCH) +verilator+seed+1 +keep_going +test=$(REV3_BEFORE_CASES)/coinc_lost +period_ns=8.511 \
	  > $(REV3_OUT)/before_coinc_lost.log 2>&1 || true
	@if grep -q "BENCH PASS" $(REV3_OUT)/before_coinc_lost.log; then \
	  echo "rev3: coinc_lost passed on $(REV2_BENCH)"; exit 1; \
	fi
	@grep -q "BENCH FAIL.*$(REV3_BEFORE_RECORD)" $(REV3_OUT)/before_coinc_lost.log \
	  || { echo "rev3: coinc_lost failed otherwise on $(REV2_BENCH)"; grep "BENCH FAIL" $(REV3_OUT)/before_coinc_lost.log | head -3; exit 1; }
	@echo "rev3: coinc_lost fails on revision 2 as it must: $$(grep -o "$(REV3_BEFORE_RECORD).*" $(REV3_OUT)/before_coinc_lost.log)"

# ----------------------------------------------------------------------------
# Unit benches of the patched copy
# ----------------------------------------------------------------------------

.PHONY: rev3_units

# The reset sweep, the control benches with pair issue's lost lines, and the
# output benches, built from the copy's RTL. The channel benches are left
# out, as in revision 2's copy.
rev3_units: rev3_sources
	$(MAKE) --no-print-directory -C $(REV3_SRC)/tests/unit/reset all
	$(MAKE) --no-print-directory -C $(REV3_SRC)/tests/unit/ctrl all
	$(MAKE) --no-print-directory -C $(REV3_SRC)/tests/unit/out all
