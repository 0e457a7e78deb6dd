# ============================================================================
# grade2.mk    Speed grade 2 sources, vectors and bench runs
# ============================================================================

G2_OUT       := build/g2
G2_SRC       := $(G2_OUT)/src
G2_CLK_NS    := 7.092
G2_LNK_NS    := 8.333
G2_RING_NS   := 50

G2_BENCH_OUT ?= build/so_g2_bench
G2_BENCH     ?= $(G2_BENCH_OUT)/bench/obj/bench

.PHONY: g2_sources g2_bench g2_bad g2_vectors

g2_sources: $(G2_OUT)/design.json

# ----------------------------------------------------------------------------
# Copy of revision 1 with the grade's vectors
# ----------------------------------------------------------------------------

$(G2_OUT)/sources.stamp: content_check $(REV1_OUT)/design.json
	$(call content_stamp,$(REV1_OUT)/design.json $(REV1_OUT)/sources.stamp grade2/bench.patch grade2/g2_design.py \
	  constraints/g2/gmel_func.sdc,\
	  $(G2_CLK_NS) $(G2_LNK_NS) $(G2_RING_NS))

# Revision 1's bench reads its vectors from revision 1's copy. The grade's
# copy of the bench takes a patch that points it at the grade's own copy,
# so that a rebuilt revision 1 copy cannot take the grade's vectors away.
$(G2_OUT)/design.json: $(G2_OUT)/sources.stamp
	@echo "g2: copy of revision 1"
	@rm -rf $(G2_SRC) $@
	@mkdir -p $(G2_OUT)
	@cp -r $(REV1_SRC) $(G2_SRC)
	@find $(G2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@patch -p1 -d $(G2_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < grade2/bench.patch
	@echo "g2: vectors at clk $(G2_CLK_NS) ns, lnk_clk $(G2_LNK_NS) ns"
	@$(PYTHON) $(G2_SRC)/tests/cases/gen_cases.py --core-ns $(G2_CLK_NS) --link-ns $(G2_LNK_NS) \
	  --out $(G2_SRC)/tests/cases/g2 > $(G2_OUT)/vectors.log 2>&1 || { tail -20 $(G2_OUT)/vectors.log; exit 1; }
	@cat $(G2_OUT)/vectors.log
	$(PYTHON) grade2/g2_design.py $(REV1_OUT)/design.json $(G2_SRC) $@ \
	  --period clk=$(G2_CLK_NS) --period lnk_clk=$(G2_LNK_NS) --period ring_clk=$(G2_RING_NS) \
	  --sdc constraints/g2/gmel_func.sdc

# ----------------------------------------------------------------------------
# Bench on the RTL
# ----------------------------------------------------------------------------

# The bench is the one that the sign-off bench check builds, which runs
# every grade run on the RTL at the grade's periods
g2_bench: $(G2_OUT)/design.json
	$(SIGNOFF) run signoff/gmelinite_g2.toml --only lock,design,bench -j $(THREADS) --out $(G2_BENCH_OUT)

# ----------------------------------------------------------------------------
# Runs that must fail
# ----------------------------------------------------------------------------

# bist_early and bist_command_early read STATUS on the same cycle after
# their marks, rst_n and the BIST command. Their messages must each fail
# the other run, so that neither can pass on the other's read.
G2_BIST_EARLY   := STATUS read on core cycle 20583 after the mark, expected 0001 under mask 0003
G2_BIST_COMMAND := STATUS read on core cycle 20583 after the mark, expected 0000 under mask 0002

# The grade's bad runs, each with the message that the bench must give,
# at the grade's core period
G2_BAD := g2/bad/bist_early="$(G2_BIST_EARLY)" \
          g2/bad/bist_late="STATUS read on core cycle 20584 after the mark, expected 0002" \
          g2/bad/bist_edge_early="STATUS read on core cycle 20576 after the mark, expected 0001" \
          g2/bad/bist_edge_late="STATUS read on core cycle 20591 after the mark, expected 0002" \
          g2/bad/bist_command_early="$(G2_BIST_COMMAND)" \
          g2/bad/rpt_early="first rpt_clk rise on clk edge 3 after rst_n rose, not 2" \
          g2/bad/rpt_late="first rpt_clk rise on clk edge 3 after rst_n rose, not 4" \
          g2/bad/id_release="register 00 read 6d0a, expected 6d02" \
          g2/bad/split_read_lost="register 01 read 0040, expected 0000" \
          g2/bad/cfar_k1_shared="register 10 read 0040, expected 0033" \
          g2/bad/min_resp1_shared="register 11 read 0040, expected 0555" \
          g2/bad/split_ignored="trailing record 0: received a0025b70489a trailing seg 2 line 9 col 439" \
          g2/bad/pair_when_clear="trailing record 0: received a0029f51821b trailing seg 2 line 10 col 501" \
          g2/bad/cfar_k_reaches_1="trailing record 139: received 801237c0489a trailing seg 0 line 72 col 892" \
          g2/bad/cfar_k1_reaches_0="leading record 157: received 4014f8704899 leading seg 0 line 83 col 903"

g2_bad: $(G2_OUT)/design.json
	@test -x $(G2_BENCH) || { echo "g2: no bench at $(G2_BENCH); run make g2_bench first"; exit 1; }
	$(PYTHON) grade2/g2_runs.py $(G2_OUT)/design.json $(G2_BENCH) $(G2_OUT)/bad_runs -j $(THREADS) --fails $(G2_BAD)
	@if $(PYTHON) grade2/g2_runs.py $(G2_OUT)/design.json $(G2_BENCH) $(G2_OUT)/swapped_runs -j $(THREADS) --fails \
	     g2/bad/bist_early="$(G2_BIST_COMMAND)" g2/bad/bist_command_early="$(G2_BIST_EARLY)" \
	     > $(G2_OUT)/swapped_runs.log 2>&1; then \
	  echo "g2: bist_early and bist_command_early passed with each other's message"; exit 1; \
	fi
	@for name in bist_early bist_command_early; do \
	  grep -Eq "^g2/bad/$$name +FAIL .*got: BENCH FAIL g2/bad/$$name " $(G2_OUT)/swapped_runs.log \
	    || { echo "g2: $$name failed otherwise with the other's message"; cat $(G2_OUT)/swapped_runs.log; exit 1; }; \
	done
	@echo "g2: bist_early and bist_command_early each fail the other's message"

# ----------------------------------------------------------------------------
# Release and revision 1 vectors
# ----------------------------------------------------------------------------

# The generator at the release's periods must write the committed vectors,
# and revision 1's copy must hold the vectors that it had before the
# generator took periods. Each check must also fail once on a copy with one
# changed word.
g2_vectors: $(REV1_OUT)/design.json
	@rm -rf $(G2_OUT)/release_vectors $(G2_OUT)/bad_release $(G2_OUT)/bad_rev1
	@mkdir -p $(G2_OUT)
	@$(PYTHON) tests/cases/gen_cases.py --out $(G2_OUT)/release_vectors > $(G2_OUT)/release_vectors.log 2>&1 \
	  || { tail -20 $(G2_OUT)/release_vectors.log; exit 1; }
	$(PYTHON) grade2/g2_vectors.py compare tests/cases $(G2_OUT)/release_vectors
	$(PYTHON) grade2/g2_vectors.py digests grade2/rev1_vectors.sha256 $(REV1_SRC)/tests/cases
	@cp -r $(G2_OUT)/release_vectors $(G2_OUT)/bad_release
	@sed -i '2s/^./f/' $(G2_OUT)/bad_release/records.expect.hex
	@if $(PYTHON) grade2/g2_vectors.py compare tests/cases $(G2_OUT)/bad_release > $(G2_OUT)/bad_release.log 2>&1; then \
	  echo "g2: a changed release record passed the vector check"; exit 1; \
	fi
	@grep -q "FAIL records.expect.hex word 0:" $(G2_OUT)/bad_release.log \
	  || { echo "g2: the changed release record failed otherwise"; cat $(G2_OUT)/bad_release.log; exit 1; }
	@echo "g2: changed release vectors fail as they must: $$(grep -m1 FAIL $(G2_OUT)/bad_release.log)"
	@cp -r $(REV1_SRC)/tests/cases $(G2_OUT)/bad_rev1
	@sed -i '3s/^./f/' $(G2_OUT)/bad_rev1/bist.script.hex
	@if $(PYTHON) grade2/g2_vectors.py digests grade2/rev1_vectors.sha256 $(G2_OUT)/bad_rev1 > $(G2_OUT)/bad_rev1.log 2>&1; then \
	  echo "g2: a changed revision 1 script passed the vector check"; exit 1; \
	fi
	@grep -q "FAIL bist.script.hex has changed" $(G2_OUT)/bad_rev1.log \
	  || { echo "g2: the changed revision 1 script failed otherwise"; cat $(G2_OUT)/bad_rev1.log; exit 1; }
	@echo "g2: changed revision 1 vectors fail as they must: $$(grep -m1 FAIL $(G2_OUT)/bad_rev1.log)"
