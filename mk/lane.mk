# ----------------------------------------------------------------------------
# lane.mk   scoring lane unit test and vectors
# ----------------------------------------------------------------------------

LANE_TB_SOURCES := rtl/pcr_lane.v rtl/pcr_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
                   tests/unit/pcr_lane_tb.sv
LANE_TB_OUT     := $(BUILD)/lane_tb
LANE_TB_RUNS    := lane-mults-9 lane-mults-5 lane-mults-3

.PHONY: lane lane-vectors $(LANE_TB_RUNS)

TESTS += lane

lane: $(LANE_TB_RUNS)

# One run for each multiplier count, each against its own cycle vectors
$(LANE_TB_RUNS): lane-mults-%:
	@mkdir -p $(LANE_TB_OUT)
	@$(SIM_RUN) +incdir+rtl +define+PCR_LANE_MULTS=$* $(LANE_TB_SOURCES) --top pcr_lane_tb \
	    > $(LANE_TB_OUT)/mults_$*.log 2>&1 || { cat $(LANE_TB_OUT)/mults_$*.log; exit 1; }
	@grep "^pcr_lane_tb:" $(LANE_TB_OUT)/mults_$*.log
	@grep -q "^pcr_lane_tb: PASS" $(LANE_TB_OUT)/mults_$*.log

lane-vectors:
	$(PYTHON) tests/gen/gen_lane.py
	$(PYTHON) tests/gen/gen_lane.py --output tests/cases/lane_wide --wide-steps

# ----------------------------------------------------------------------------
# Wide SPRT steps
# ----------------------------------------------------------------------------

# The same checks on vectors whose steps set the high bits of every field
LANE_WIDE_SOURCES := rtl/pcr_lane.v rtl/pcr_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
                     tests/unit/pcr_lane_wide_tb.sv
LANE_WIDE_RUNS    := lane-wide-9 lane-wide-5 lane-wide-3

.PHONY: lane-wide $(LANE_WIDE_RUNS)

TESTS += lane-wide

lane-wide: $(LANE_WIDE_RUNS)

$(LANE_WIDE_RUNS): lane-wide-%:
	@mkdir -p $(LANE_TB_OUT)
	@$(SIM_RUN) +incdir+rtl +define+PCR_LANE_MULTS=$* $(LANE_WIDE_SOURCES) --top pcr_lane_wide_tb \
	    > $(LANE_TB_OUT)/wide_$*.log 2>&1 || { cat $(LANE_TB_OUT)/wide_$*.log; exit 1; }
	@grep "^pcr_lane_wide_tb:" $(LANE_TB_OUT)/wide_$*.log
	@grep -q "^pcr_lane_wide_tb: PASS" $(LANE_TB_OUT)/wide_$*.log
