# ----------------------------------------------------------------------------
# front.mk   front-end unit vectors and testbenches
# ----------------------------------------------------------------------------

FRONT_BUILD  := $(BUILD)/front
FRONT_MODEL  := model/pcr_model/front.py model/pcr_model/formats.py
FRONT_GATE   := rtl/pcr_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v
FRONT_SRAM   := rtl/pcr_match_store.v rtl/pcr_sram_512x32.v $(FRONT_GATE) \
                tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
FRONT_CHECK  := rtl/pcr_edge_check.v rtl/pcr_edge_check_area.v

SAMPLER_CASES := uniform cluster outlier_one outlier_pair n3 n3_outlier \
                 collinear stall drop
SAMPLER_FILES := config memory reads attempts fails triples

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

MATCH_IN_VECTORS    := $(addprefix tests/cases/match_in/,stimulus.hex writes.hex frames.hex)
MATCH_STORE_VECTORS := $(addprefix tests/cases/match_store/,writes.hex reads.hex)
STREAM_VECTORS      := $(addprefix tests/cases/stream/,memory.hex timing.hex counts.hex \
                         expect_512.hex expect_511.hex expect_97.hex expect_10.hex \
                         expect_3.hex expect_1.hex)
SAMPLER_VECTORS     := $(foreach name,$(SAMPLER_CASES),\
                         $(foreach file,$(SAMPLER_FILES),tests/cases/sampler/$(name)_$(file).hex))
EDGE_CHECK_VECTORS  := tests/cases/edge_check/cases.hex

$(MATCH_IN_VECTORS) &: tests/gen/gen_match_in.py $(FRONT_MODEL)
	$(PYTHON) tests/gen/gen_match_in.py

$(MATCH_STORE_VECTORS) &: tests/gen/gen_match_store.py
	$(PYTHON) tests/gen/gen_match_store.py

$(STREAM_VECTORS) &: tests/gen/gen_stream.py $(FRONT_MODEL)
	$(PYTHON) tests/gen/gen_stream.py

$(SAMPLER_VECTORS) &: tests/gen/gen_sampler.py $(FRONT_MODEL)
	$(PYTHON) tests/gen/gen_sampler.py

$(EDGE_CHECK_VECTORS) &: tests/gen/gen_edge_check.py $(FRONT_MODEL)
	$(PYTHON) tests/gen/gen_edge_check.py

.PHONY: front-vectors
front-vectors:
	$(PYTHON) tests/gen/gen_match_in.py
	$(PYTHON) tests/gen/gen_match_store.py
	$(PYTHON) tests/gen/gen_stream.py
	$(PYTHON) tests/gen/gen_sampler.py
	$(PYTHON) tests/gen/gen_edge_check.py

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# Runs the simulator on the sources, logs to $(FRONT_BUILD)/$(1).log and
# passes only on a zero exit with a PASS line.
define front_sim
	@mkdir -p $(FRONT_BUILD)
	@$(SIM_RUN) +incdir+rtl $(2) > $(FRONT_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|ERROR|FATAL' $(FRONT_BUILD)/$(1).log | head -12; \
	test $$status -eq 0 && grep -q '^PASS' $(FRONT_BUILD)/$(1).log
endef

.PHONY: test-match-in test-match-store test-stream test-stream-kit test-stream-lm5 test-stream-lm3 \
        test-sampler test-edge-check

test-match-in: rtl/pcr_match_in.v $(FRONT_GATE) tests/unit/match_in_tb.sv $(MATCH_IN_VECTORS)
	$(call front_sim,match_in,rtl/pcr_match_in.v $(FRONT_GATE) tests/unit/match_in_tb.sv)

test-match-store: $(FRONT_SRAM) tests/unit/match_store_tb.sv $(MATCH_STORE_VECTORS)
	$(call front_sim,match_store,$(FRONT_SRAM) tests/unit/match_store_tb.sv)

test-stream: rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv $(STREAM_VECTORS)
	$(call front_sim,stream,rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv)

# The stream on the PDK's models
test-stream-kit: rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv $(STREAM_VECTORS)
	$(call front_sim,stream_kit,rtl/pcr_stream.v rtl/pcr_match_store.v \
	    rtl/pcr_sram_512x32.v $(FRONT_GATE) $(KIT_SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/unit/stream_tb.sv)

test-stream-lm5: rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv $(STREAM_VECTORS)
	$(call front_sim,stream_lm5,+define+PCR_LANE_MULTS=5 rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv)

test-stream-lm3: rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv $(STREAM_VECTORS)
	$(call front_sim,stream_lm3,+define+PCR_LANE_MULTS=3 rtl/pcr_stream.v $(FRONT_SRAM) tests/unit/stream_tb.sv)

test-edge-check: $(FRONT_CHECK) $(FRONT_GATE) tests/unit/edge_check_tb.sv $(EDGE_CHECK_VECTORS)
	$(call front_sim,edge_check,$(FRONT_CHECK) $(FRONT_GATE) tests/unit/edge_check_tb.sv)

SAMPLER_SOURCES := rtl/pcr_sampler.v $(FRONT_CHECK) $(FRONT_SRAM) tests/unit/sampler_tb.sv
SAMPLER_RUNS    := $(addprefix test-sampler-,$(SAMPLER_CASES))

.PHONY: $(SAMPLER_RUNS)
$(SAMPLER_RUNS): test-sampler-%: $(SAMPLER_SOURCES) $(SAMPLER_VECTORS)
	$(call front_sim,sampler_$*,$(SAMPLER_SOURCES) +case=$*)

test-sampler: $(SAMPLER_RUNS)

TESTS += test-match-in test-match-store test-stream test-stream-kit test-stream-lm5 test-stream-lm3 \
         test-sampler test-edge-check
