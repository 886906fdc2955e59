# ----------------------------------------------------------------------------
# synth.mk   synthesis of the lane and the top
# ----------------------------------------------------------------------------

LANE_RTL     := rtl/pcr_lane.v rtl/pcr_clock_gate.v
TOP_RTL      := $(sort $(wildcard rtl/*.v))
RTL_INCLUDES := $(wildcard rtl/*.vh)

.PHONY: synth-lane synth-top

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

synth-lane: $(LANE_DIR)/synth/netlist.v

$(LANE_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ tools/synth.tcl constraints/pcr_lane.func.sdc $(LANE_RTL) $(RTL_INCLUDES)

$(LANE_DIR)/synth/netlist.v: $(LANE_DIR)/synth.stamp
	@mkdir -p $(LANE_DIR)/synth
	$(SYNTH) tools/synth.tcl top=pcr_lane out=$(LANE_DIR)/synth \
	    sdc=constraints/pcr_lane.func.sdc threads=$(FLOW_THREADS) \
	    "files=$(LANE_RTL)" 2>&1 | tee $(LANE_DIR)/synth/log.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Top, with the lane as a black box
# ----------------------------------------------------------------------------

synth-top: $(TOP_DIR)/synth/netlist.v

$(TOP_DIR)/synth.stamp: $(LANE_VIEW_LEF) FORCE
	@$(STAMP) $@ tools/synth.tcl constraints/pcr_top.func.sdc $(TOP_RTL) $(RTL_INCLUDES) $(LANE_VIEW_LIB)

$(TOP_DIR)/synth/netlist.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)/synth
	$(SYNTH) tools/synth.tcl top=pcr_top out=$(TOP_DIR)/synth \
	    sdc=constraints/pcr_top.func.sdc threads=$(FLOW_THREADS) \
	    blackbox=pcr_lane blackbox_lib=$(LANE_VIEW_LIB) \
	    "files=$(TOP_RTL)" 2>&1 | tee $(TOP_DIR)/synth/log.txt; exit $${PIPESTATUS[0]}
