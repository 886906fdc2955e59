# ----------------------------------------------------------------------------
# spares.mk   reach of the spare islands over every logic cell
# ----------------------------------------------------------------------------

SPARE_REACH   ?= 150
SPARE_STAGE   ?= final
SPARE_DEFS    ?= $(TOP_DIR)/$(SPARE_STAGE).def $(LANE_DIR)/$(SPARE_STAGE).def
SPARE_BAD_DEF ?= $(LANE_DIR)/place.def
SPARE_OUT     := $(BUILD)/checks/spares

.PHONY: spare-reach spare-reach-bad
TESTS += spare-reach-bad

# Every DEF is measured, and any cell beyond the reach or any DEF that can't
# be read fails the target.
spare-reach: $(filter $(BUILD)/%,$(SPARE_DEFS:.def=.odb))
	@mkdir -p $(SPARE_OUT)
	@status=0; for def in $(SPARE_DEFS); do \
	    report=$(SPARE_OUT)/$$(basename $$(dirname $$def))-$$(basename $$def .def).txt; \
	    $(PYTHON) scripts/spare_reach.py $$def --reach $(SPARE_REACH) --out $$report || status=1; \
	    echo; \
	done; exit $$status

# The island that serves the most cells alone is taken out of a copy of a
# DEF that passes, with the component count lowered to match, and the check
# must then fail on reach (exit 1) rather than on reading the copy (exit 2).
spare-reach-bad: $(filter $(BUILD)/%,$(SPARE_BAD_DEF:.def=.odb))
	@mkdir -p $(SPARE_OUT)
	@$(PYTHON) scripts/spare_reach.py $(SPARE_BAD_DEF) --reach $(SPARE_REACH) --out $(SPARE_OUT)/bad-start.txt \
	    > /dev/null || { echo "FAIL  spare-reach-bad: $(SPARE_BAD_DEF) fails before an island is taken out"; exit 1; }
	@island=$$(awk '$$1 == "sole" && $$2 == "island" { print $$3 }' $(SPARE_OUT)/bad-start.txt); \
	[ -n "$$island" ] && [ "$$island" != none ] || { echo "FAIL  spare-reach-bad: no island serves a cell alone"; exit 1; }; \
	count=$$(awk -v stem="$${island}_" '/^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && index($$2, stem) == 1 { count++ } END { print count + 0 }' $(SPARE_BAD_DEF)); \
	awk -v stem="$${island}_" -v removed=$$count ' \
	    /^COMPONENTS / { inside = 1; $$2 = $$2 - removed; print; next } \
	    /^END COMPONENTS/ { inside = 0 } \
	    skip { if (index($$0, ";")) skip = 0; next } \
	    inside && $$1 == "-" && index($$2, stem) == 1 { if (!index($$0, ";")) skip = 1; next } \
	    { print }' $(SPARE_BAD_DEF) > $(SPARE_OUT)/bad.def; \
	echo "spare-reach-bad: $$island ($$count cells) taken out of a copy of $(SPARE_BAD_DEF)"; \
	$(PYTHON) scripts/spare_reach.py $(SPARE_OUT)/bad.def --reach $(SPARE_REACH) --out $(SPARE_OUT)/bad.txt \
	    | grep -E '^(type|[a-z0-9]+ +[0-9]+ +[0-9.]+|spare_reach: (PASS|FAIL))'; status=$${PIPESTATUS[0]}; \
	[ $$status -eq 1 ] || { echo "FAIL  spare-reach-bad: the check gave exit $$status, expected 1"; exit 1; }; \
	echo "spare-reach-bad: PASS, the check failed without $$island"
