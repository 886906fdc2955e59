# ----------------------------------------------------------------------------
# control.mk   controller, queue, pose and register unit tests
# ----------------------------------------------------------------------------

CONTROL_BUILD := $(BUILD)/control
CONTROL_MODEL := model/pcr_model/control.py model/pcr_model/formats.py
CONTROL_GATE  := rtl/pcr_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v

POSE_OUT_VECTORS  := tests/cases/pose_out/vectors.hex
SPRT_CTRL_VECTORS := tests/cases/sprt_ctrl/steps.hex tests/cases/sprt_ctrl/bound.hex

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

$(POSE_OUT_VECTORS): tests/gen/gen_pose_out.py $(CONTROL_MODEL)
	$(PYTHON) tests/gen/gen_pose_out.py

$(SPRT_CTRL_VECTORS) &: tests/gen/gen_sprt_ctrl.py $(CONTROL_MODEL)
	$(PYTHON) tests/gen/gen_sprt_ctrl.py

.PHONY: control-vectors
control-vectors:
	$(PYTHON) tests/gen/gen_pose_out.py
	$(PYTHON) tests/gen/gen_sprt_ctrl.py

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------

# One simulation, logged to $(CONTROL_BUILD)/NAME.log; passes on a zero exit
# with the testbench's PASS line.
define control_sim
	@mkdir -p $(CONTROL_BUILD)
	@$(SIM_RUN) +incdir+rtl $(2) --top $(1)_tb > $(CONTROL_BUILD)/$(1).log 2>&1; \
	status=$$?; grep "^$(1)_tb:" $(CONTROL_BUILD)/$(1).log | tail -4; \
	if test $$status -eq 0 && grep -q "^$(1)_tb: PASS" $(CONTROL_BUILD)/$(1).log; then exit 0; fi; \
	tail -n 5 $(CONTROL_BUILD)/$(1).log; exit 1
endef

.PHONY: test-pose-out test-sprt-ctrl test-sprt-ctrl-flow test-hyp-queue test-reg-bridge test-top-smoke \
        test-bound-model test-frame-model

test-pose-out: $(POSE_OUT_VECTORS)
	$(call control_sim,pose_out,tests/unit/pose_out_tb.sv rtl/pcr_pose_out.v $(CONTROL_GATE))

test-sprt-ctrl: $(SPRT_CTRL_VECTORS)
	$(call control_sim,sprt_ctrl,tests/unit/sprt_ctrl_tb.sv rtl/pcr_sprt_ctrl_steps.v \
	    rtl/pcr_sprt_ctrl_bound.v $(CONTROL_GATE))

test-sprt-ctrl-flow:
	$(call control_sim,sprt_ctrl_flow,tests/unit/sprt_ctrl_flow_tb.sv rtl/pcr_sprt_ctrl.v \
	    rtl/pcr_sprt_ctrl_steps.v rtl/pcr_sprt_ctrl_bound.v $(CONTROL_GATE))

test-hyp-queue:
	$(call control_sim,hyp_queue,tests/unit/hyp_queue_tb.sv rtl/pcr_hyp_queue.v \
	    rtl/pcr_sram_256x32.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(CONTROL_GATE))

test-reg-bridge:
	$(call control_sim,reg_bridge,tests/unit/reg_bridge_tb.sv rtl/pcr_reg_bridge.v rtl/pcr_regs.v rtl/pcr_revision.v \
	    rtl/pcr_sync.v rtl/pcr_reset_sync.v tb/models/sky130_fd_sc_hd__conb_1.v $(CONTROL_GATE))

# Four small frames through the whole design
test-top-smoke:
	$(call control_sim,top_smoke,tests/unit/top_smoke_tb.sv $(sort $(wildcard rtl/*.v)) \
	    $(wildcard tb/models/*.v))

# The stopping bound against the real-valued one, within 1%
test-bound-model:
	$(PYTHON) tests/unit/bound_model_check.py

# The whole-frame model on synthetic frames
test-frame-model:
	$(PYTHON) tests/unit/frame_model_check.py

TESTS += test-pose-out test-sprt-ctrl test-sprt-ctrl-flow test-hyp-queue test-reg-bridge \
         test-top-smoke test-bound-model test-frame-model
