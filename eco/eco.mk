# ============================================================================
# eco.mk    Revision 1 sources patched from release 1.0
# ============================================================================

REV1_OUT     := build/rev1
REV1_SRC     := $(REV1_OUT)/src
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_COPIED  := rtl tb model tests design.json
REV1_INPUTS  := $(sort $(shell find $(REV1_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

# The patched RTL, package first, for
# make synth SYNTH_OUT=build/rev1 RTL_FILES="$(REV1_RTL_FILES)"
REV1_RTL_FILES = $(if $(wildcard $(REV1_OUT)/design.json), \
                   $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(REV1_OUT)/design.json), \
                   $(addprefix $(REV1_SRC)/,$(RTL_FILES)))

# The bench that the sign-off bench check of revision 1 builds
REV1_BENCH_OUT ?= build/so_rev1_bench
REV1_BENCH     ?= $(REV1_BENCH_OUT)/bench/obj/bench

.PHONY: rev1_sources rev1_model rev1_vectors rev1_bad

rev1_sources: $(REV1_OUT)/design.json

# ----------------------------------------------------------------------------
# Patched copy, its vectors and its design description
# ----------------------------------------------------------------------------

$(REV1_OUT)/sources.stamp: content_check
	$(call content_stamp,$(REV1_INPUTS) $(REV1_PATCHES) eco/rev1_design.py,$(REV1_COPIED))

# A hunk that does not apply exactly stops the copy: patch is run without
# fuzz, and its reject files would otherwise be left unnoticed.
$(REV1_OUT)/design.json: $(REV1_OUT)/sources.stamp
	@echo "rev1: copy and patches"
	@rm -rf $(REV1_SRC) $@
	@mkdir -p $(REV1_SRC)
	@cp -r $(REV1_COPIED) $(REV1_SRC)/
	@find $(REV1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for file in $(REV1_PATCHES); do \
	  echo "rev1: $$file"; \
	  patch -p1 -d $(REV1_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file; \
	done
	@echo "rev1: vectors"
	@$(PYTHON) $(REV1_SRC)/tests/cases/gen_cases.py > $(REV1_OUT)/vectors.log 2>&1 \
	  || { tail -20 $(REV1_OUT)/vectors.log; exit 1; }
	@cat $(REV1_OUT)/vectors.log
	$(PYTHON) eco/rev1_design.py $(REV1_SRC) $@

# ----------------------------------------------------------------------------
# Checks of the patched copy
# ----------------------------------------------------------------------------

rev1_model: rev1_sources
	$(PYTHON) -m unittest discover -s $(REV1_SRC)/tests/model

# The release runs must stand unchanged within those of revision 1, and a
# copy with one release record changed must fail that check
rev1_vectors: rev1_sources
	$(PYTHON) eco/rev1_vectors.py tests/cases $(REV1_SRC)/tests/cases
	@rm -rf $(REV1_OUT)/bad_vectors
	@cp -r $(REV1_SRC)/tests/cases $(REV1_OUT)/bad_vectors
	@sed -i '2s/^./f/' $(REV1_OUT)/bad_vectors/records.expect.hex
	@if $(PYTHON) eco/rev1_vectors.py tests/cases $(REV1_OUT)/bad_vectors > $(REV1_OUT)/bad_vectors.log 2>&1; then \
	  echo "rev1: a changed release record passed the vector check"; exit 1; \
	fi
	@grep -q "FAIL records.expect.hex word 0:" $(REV1_OUT)/bad_vectors.log \
	  || { echo "rev1: the changed record failed otherwise"; tail -3 $(REV1_OUT)/bad_vectors.log; exit 1; }
	@echo "rev1: bad vectors fail as they must: $$(grep -m1 FAIL $(REV1_OUT)/bad_vectors.log)"

# Every bad run of the patched vectors must fail on the patched bench
rev1_bad: rev1_sources
	@test -x $(REV1_BENCH) || { echo "rev1: no bench at $(REV1_BENCH); run the sign-off bench check first"; exit 1; }
	$(MAKE) --no-print-directory -C $(REV1_SRC)/tests/cases bad ROOT=$(CURDIR) \
	  BENCH=$(abspath $(REV1_BENCH)) LOGS=$(abspath $(REV1_OUT)/bad_cases)
