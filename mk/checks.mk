# ----------------------------------------------------------------------------
# checks.mk   project checks that the sign-off command does not make
# ----------------------------------------------------------------------------

CHECKS_OUT := $(BUILD)/checks

.PHONY: xprop-rtl xprop-netlist

# Four-state run: no control output is unknown after the resets
define xprop_run
	@mkdir -p $(CHECKS_OUT)
	@$(SIM_RUN) $(2) tests/xprop/pcr_reset_x_tb.sv --top pcr_reset_x_tb > $(CHECKS_OUT)/$(1).log 2>&1; \
	tail -n 1 $(CHECKS_OUT)/$(1).log; \
	[ "$$(tail -n 1 $(CHECKS_OUT)/$(1).log)" = "XPROP PASS" ]
endef

xprop-rtl:
	$(call xprop_run,xprop-rtl,+incdir+rtl $(sort $(wildcard rtl/*.v)) $(wildcard tb/models/*.v))

xprop-netlist: $(BUILD)/pcr_top/place.odb $(BUILD)/pcr_lane/final.odb
	$(call xprop_run,xprop-netlist,$(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(BUILD)/pcr_top/place.v \
	    $(BUILD)/pcr_lane/final.v $(wildcard tb/models/sky130_sram_*.v))

TESTS += xprop-rtl
