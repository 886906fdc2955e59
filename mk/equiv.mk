# ----------------------------------------------------------------------------
# equiv.mk   equivalence of the netlists with the RTL
# ----------------------------------------------------------------------------

EQUIV_ENV        = FLOW_THREADS=$(FLOW_THREADS)
EQUIV_MACRO_LIBS = $(foreach name,$(SRAM_NAMES),--macro-lib $(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)

.PHONY: equiv equiv-place-lane equiv-lane equiv-top equiv-fault-lane equiv-fault-top

equiv: equiv-lane equiv-top

# ----------------------------------------------------------------------------
# Placed lane, in every landing
# ----------------------------------------------------------------------------

TESTS += equiv-place-lane

equiv-place-lane: $(BUILD)/pcr_lane/place.odb
	$(EQUIV_ENV) $(EQUIV_RUN) pcr_lane $(LANE_DIR)/place.v $(LANE_DIR)/synth/stages \
	    $(LANE_DIR)/equiv-place $(LANE_RTL)

# ----------------------------------------------------------------------------
# Final netlists, written with the DEF that sign-off reads
# ----------------------------------------------------------------------------

equiv-lane: $(BUILD)/pcr_lane/final.odb
	$(EQUIV_ENV) $(EQUIV_RUN) pcr_lane $(LANE_DIR)/final.v $(LANE_DIR)/synth/stages \
	    $(LANE_DIR)/equiv-final $(LANE_RTL)

# The lanes and the SRAMs are compared at their pins.
equiv-top: $(BUILD)/pcr_top/final.odb
	$(EQUIV_ENV) $(EQUIV_RUN) --box pcr_lane $(EQUIV_MACRO_LIBS) pcr_top $(TOP_DIR)/final.v \
	    $(TOP_DIR)/synth/stages $(TOP_DIR)/equiv-final $(TOP_RTL)

# ----------------------------------------------------------------------------
# The check on a lane with one gate changed
# ----------------------------------------------------------------------------

# Passes only where the check finds the difference. No answer within the
# budget fails as well, since it shows nothing.
equiv-fault-lane: $(BUILD)/pcr_lane/final.odb
	$(PYTHON) scripts/netlist_fault.py $(LANE_DIR)/final.v $(LANE_DIR)/final.fault.v
	status=0; $(EQUIV_ENV) $(EQUIV_RUN) pcr_lane $(LANE_DIR)/final.fault.v $(LANE_DIR)/synth/stages \
	    $(LANE_DIR)/equiv-fault $(LANE_RTL) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-fault-lane: the changed gate was found"; \
	else echo "equiv-fault-lane: FAIL, the check gave $$status on a changed netlist"; exit 1; fi

# The same on the top's final netlist, with the lanes and SRAMs at their pins
equiv-fault-top: $(BUILD)/pcr_top/final.odb
	$(PYTHON) scripts/netlist_fault.py $(TOP_DIR)/final.v $(TOP_DIR)/final.fault.v
	status=0; $(EQUIV_ENV) $(EQUIV_RUN) --box pcr_lane $(EQUIV_MACRO_LIBS) pcr_top $(TOP_DIR)/final.fault.v \
	    $(TOP_DIR)/synth/stages $(TOP_DIR)/equiv-fault $(TOP_RTL) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-fault-top: the changed gate was found"; \
	else echo "equiv-fault-top: FAIL, the check gave $$status on a changed netlist"; exit 1; fi


# ----------------------------------------------------------------------------
# Gate copies: the merge ahead of the proofs refuses a copy with another enable
# ----------------------------------------------------------------------------

.PHONY: merge-gate-copies-bad

merge-gate-copies-bad: $(BUILD)/pcr_lane/final.odb
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/merge_gate_copies.py --bad $(LANE_DIR)/final.v $(BUILD)/checks/merge-bad.v
	@if $(PYTHON) scripts/merge_gate_copies.py $(BUILD)/checks/merge-bad.v $(BUILD)/checks/merge-bad.merged.v; then \
	    echo "merge-gate-copies-bad: FAIL, a copy with another enable was merged"; exit 1; \
	else echo "merge-gate-copies-bad: the copy with another enable was refused"; fi

TESTS += merge-gate-copies-bad
