# ============================================================================
# check_ring_drc.mk    The kit's DRC decks on the pad ring band of the GDS
# ============================================================================

# The band runs from 70 um inside the pads, whose core-side edge lies
# 320 um in from the die edge, past the deepest pad joint at 38 um and the
# pads' pins, to 0.88 um short of the core edge (362.88 um in), past the
# core ring and the straps' joints on it. It stops short of the core, where
# the SRAM macros begin: the kit's own SRAM layout has Metal1 pin vertices
# off the 5 nm grid (metal1_pin_Offgrid), which a band 37 um into the core
# found in the two macro columns at the west edge, and the shapes of the top
# over the macros are not judged here. Markers within 5 um of the cut are
# listed and not counted.
RING_DRC_OUT    ?= $(LAYOUT_OUT)/ring_drc
RING_DRC_OUTER  := 250
RING_DRC_INNER  := 362
RING_DRC_MARGIN := 5
RING_DRC_JOBS   ?= 4
RING_DRC_ARGS    = --top $(TOP) --outer $(RING_DRC_OUTER) --inner $(RING_DRC_INNER) --margin $(RING_DRC_MARGIN) \
                   --jobs $(RING_DRC_JOBS)

# The case is the layout's own GDS with the supply vias that the grid drew
# inside the VDD pads before they were left out: a TopVia1 array over the
# band and a TopVia2 array over the TopMetal2 pin of one VDD pad, as
# pdngen makes them. The check must fail on it, naming the four rules.
RING_DRC_CASE_RULES := TV1.a TV1.b TV2.a TV2.b

.PHONY: check_ring_drc
check_ring_drc: $(LAYOUT_OUT)/final.gds $(LAYOUT_OUT)/final.geometry
	@rm -rf $(RING_DRC_OUT)
	@mkdir -p $(RING_DRC_OUT)/case
	$(PYTHON) tests/cases/ring_drc/make_case.py --gds $(LAYOUT_OUT)/final.gds --top $(TOP) \
	  --out $(RING_DRC_OUT)/case/final_pad_vias.gds > $(RING_DRC_OUT)/case/make_case.log 2>&1 \
	  || { tail -5 $(RING_DRC_OUT)/case/make_case.log; exit 1; }
	@set -- $$(sed -n 's/^die //p' $(LAYOUT_OUT)/final.geometry); \
	  test $$# -eq 4 || { echo "check_ring_drc: no die box in $(LAYOUT_OUT)/final.geometry"; exit 1; }; \
	  $(PYTHON) -u signoff/check_ring_drc.py --gds $(LAYOUT_OUT)/final.gds --die $$1 $$2 $$3 $$4 $(RING_DRC_ARGS) \
	    --out $(RING_DRC_OUT)/layout > $(RING_DRC_OUT)/layout.log 2>&1 & layout=$$!; \
	  $(PYTHON) -u signoff/check_ring_drc.py --gds $(RING_DRC_OUT)/case/final_pad_vias.gds --die $$1 $$2 $$3 $$4 \
	    $(RING_DRC_ARGS) --out $(RING_DRC_OUT)/case > $(RING_DRC_OUT)/case.log 2>&1 & case=$$!; \
	  wait $$layout; layout_status=$$?; wait $$case; case_status=$$?; \
	  cat $(RING_DRC_OUT)/layout.log; status=0; \
	  test $$layout_status -eq 0 || { echo "check_ring_drc: the layout fails the kit's decks in the band"; status=1; }; \
	  if [ $$case_status -eq 0 ]; then \
	    echo "check_ring_drc: the case with the pad vias passed the check"; status=1; \
	  elif ! grep -q "^check_ring_drc: FAIL, " $(RING_DRC_OUT)/case.log; then \
	    echo "check_ring_drc: the case failed without a verdict on its markers"; tail -5 $(RING_DRC_OUT)/case.log; status=1; \
	  else \
	    for rule in $(RING_DRC_CASE_RULES); do \
	      grep -q "^FAIL ring DRC: $$rule: " $(RING_DRC_OUT)/case.log \
	        || { echo "check_ring_drc: the case failed, but not on $$rule"; status=1; }; \
	    done; \
	    test $$status -ne 0 || echo "check_ring_drc: the case with the pad vias fails as it must: \
	$$(grep "^FAIL ring DRC: TV" $(RING_DRC_OUT)/case.log | cut -d: -f2-3 | tr '\n' ';' | sed 's/;$$//')"; \
	  fi; \
	  exit $$status
