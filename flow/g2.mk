# ============================================================================
# g2.mk    Speed grade 2 of revision 1, synthesis to sign-off
# ============================================================================

G2_OUT      ?= build/g2
G2_CONFIG   := signoff/gmelinite_g2.toml
G2_SIGNOFF  := build/signoff/gmelinite_g2
G2_SDC_DIR  := constraints/g2
G2_SDC      := $(G2_SDC_DIR)/gmel_func.sdc

# Words for a make of the grade's own synthesis, layout and sign-off. The
# grade implements revision 1, so its RTL is the patched copy.
G2_VARS      = SYNTH_OUT=$(G2_OUT) LAYOUT_OUT=$(G2_OUT) RTL_FILES="$(REV1_RTL_FILES)" \
               SYNTH_SDC=$(G2_SDC) SDC=$(G2_SDC) SDC_FILES="$(wildcard $(G2_SDC_DIR)/*.sdc constraints/gmel_common.sdc)" \
               GRADE=g2 SIGNOFF_CONFIG=$(G2_CONFIG) SIGNOFF_OUT=$(G2_SIGNOFF) EM_OUT=$(G2_SIGNOFF) \
               CLOCK_SPEF_DIR=$(G2_SIGNOFF)/parasitics

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: g2_synth
g2_synth: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory synth $(G2_VARS)

# ----------------------------------------------------------------------------
# Layout stages and checks of the grade
# ----------------------------------------------------------------------------

G2_TARGETS := floorplan pads macros scan_swap pdn place_global scan_stitch place_detail place cts route_global \
              fill route_detail final final_odb gds check_clock check_floorplan scan_sim xprop check_em early

.PHONY: $(addprefix g2_,$(G2_TARGETS)) signoff_g2
$(addprefix g2_,$(G2_TARGETS)): g2_%: $(REV1_OUT)/design.json
	@$(MAKE) --no-print-directory $* $(G2_VARS)

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------

# The frozen table compares the grade's ports, pads and outline with
# release 1.0's final database, which the release's own stages build
.PHONY: signoff_g2
signoff_g2: $(REV1_OUT)/design.json $(G2_OUT)/design.json $(LAYOUT_OUT)/final.odb
	@$(MAKE) --no-print-directory signoff $(G2_VARS)
