# ----------------------------------------------------------------------------
# flow.mk   floorplan, placement, pictures and checks of both levels
# ----------------------------------------------------------------------------

FLOW_THREADS ?= 8
STAMP        := scripts/content_stamp.sh
LANE_DIR     := $(BUILD)/pcr_lane
TOP_DIR      := $(BUILD)/pcr_top
VIEWS_DIR    := $(BUILD)/views
FLOW_LIB     := $(wildcard flow/lib/*.tcl)
SRAM_NAMES   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS    := $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Every stage runs the router from the project's root with these settings
FLOW_ENV      = FLOW_VIEWS=$(VIEWS_DIR) FLOW_LANE_VIEWS=$(LANE_DIR)/views FLOW_THREADS=$(FLOW_THREADS)
run_stage     = mkdir -p $(2)/logs && $(FLOW_ENV) FLOW_DESIGN=$(1) FLOW_BUILD=$(2) FLOW_CORNER=$(or $(4),slow) \
                $(PNR_RUN) flow/$(3).tcl 2>&1 | tee $(2)/logs/$(3)$(if $(4),-$(4)).log; exit $${PIPESTATUS[0]}

# The lane's placed abstract and timing view stand in for it at the top
LANE_VIEW_LIB := $(LANE_DIR)/views/pcr_lane_slow.lib
LANE_VIEW_LEF := $(LANE_DIR)/views/pcr_lane.lef

.PHONY: FORCE views floorplan-lane place-lane cts-lane lane-views floorplan-top place-top cts-top pictures

FORCE:

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

# The SRAMs' 0.04 ns pin limit is left out of the flow's copy, so that
# repair can run. The SDC sets the limit that the flow meets.
views: $(SRAM_LIBS)

$(VIEWS_DIR)/%.lib: $(SRAM_LIB_DIR)/%.lib
	@mkdir -p $(VIEWS_DIR)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_FLOW := flow/pcr_lane/setup.tcl flow/pcr_lane/floorplan.tcl constraints/pcr_lane.func.sdc $(FLOW_LIB)

floorplan-lane: $(LANE_DIR)/floorplan.odb
place-lane: $(LANE_DIR)/place.odb

$(LANE_DIR)/floorplan.stamp: $(LANE_DIR)/synth/netlist.v $(SRAM_LIBS) FORCE
	@$(STAMP) $@ $(LANE_DIR)/synth/netlist.v flow/floorplan.tcl $(LANE_FLOW)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.stamp
	$(call run_stage,pcr_lane,$(LANE_DIR),floorplan)

$(LANE_DIR)/place.stamp: $(LANE_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(LANE_DIR)/floorplan.odb flow/place.tcl flow/pcr_lane/eco.tcl $(LANE_FLOW)

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.stamp
	$(call run_stage,pcr_lane,$(LANE_DIR),place)

cts-lane: $(LANE_DIR)/cts.odb

$(LANE_DIR)/cts.stamp: $(LANE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(LANE_DIR)/place.odb flow/cts.tcl flow/pcr_lane/clock.tcl $(LANE_FLOW)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.stamp
	$(call run_stage,pcr_lane,$(LANE_DIR),cts)

# Abstract and timing views of the placed lane, one corner a session
lane-views: $(LANE_VIEW_LEF)

$(LANE_DIR)/views.stamp: $(LANE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(LANE_DIR)/place.odb flow/views.tcl $(LANE_FLOW)

$(LANE_VIEW_LEF): $(LANE_DIR)/views.stamp
	$(call run_stage,pcr_lane,$(LANE_DIR),views)
	$(call run_stage,pcr_lane,$(LANE_DIR),views,typical)
	$(call run_stage,pcr_lane,$(LANE_DIR),views,fast)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_FLOW := flow/pcr_top/setup.tcl flow/pcr_top/floorplan.tcl constraints/pcr_top.func.sdc $(FLOW_LIB)

floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/netlist.v $(LANE_VIEW_LEF) $(SRAM_LIBS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/synth/netlist.v $(LANE_VIEW_LEF) $(LANE_VIEW_LIB) flow/floorplan.tcl $(TOP_FLOW)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call run_stage,pcr_top,$(TOP_DIR),floorplan)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/floorplan.odb flow/place.tcl flow/pcr_top/eco.tcl $(TOP_FLOW)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(call run_stage,pcr_top,$(TOP_DIR),place)

cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/place.odb flow/cts.tcl flow/pcr_top/clock.tcl $(TOP_FLOW)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call run_stage,pcr_top,$(TOP_DIR),cts)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl

pictures: runs/images/pcr_lane_place.png runs/images/pcr_top_place.png

runs/images/pcr_lane_place.png: $(LANE_DIR)/place.def scripts/layout_image.tcl
	@mkdir -p runs/images $(LANE_DIR)/logs
	IMAGE_LEFS="" IMAGE_DEF=$< IMAGE_OUT=$@ $(IMAGE_RUN) > $(LANE_DIR)/logs/image.log 2>&1

runs/images/pcr_top_place.png: $(TOP_DIR)/place.def $(LANE_VIEW_LEF) scripts/layout_image.tcl
	@mkdir -p runs/images $(TOP_DIR)/logs
	IMAGE_LEFS="$(LANE_VIEW_LEF)" IMAGE_DEF=$< IMAGE_OUT=$@ \
	    IMAGE_CONGESTION=runs/images/pcr_top_congestion.png $(IMAGE_RUN) > $(TOP_DIR)/logs/image.log 2>&1

# ----------------------------------------------------------------------------
# Equivalence of the placed lane, scan held off
# ----------------------------------------------------------------------------

.PHONY: equiv-lane
TESTS += equiv-lane check-floorplan-lane

equiv-lane: $(LANE_DIR)/place.odb
	FLOW_THREADS=$(FLOW_THREADS) tools/equiv.sh pcr_lane $(LANE_DIR)/place.v $(LANE_DIR)/synth/stages \
	    $(LANE_DIR)/equiv $(LANE_RTL)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_DIR)/place.odb
	$(FLOW_ENV) FLOW_DESIGN=pcr_lane FLOW_BUILD=$(LANE_DIR) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | \
	    grep -E '^(FAIL|utilization|scan  |check_floorplan)'; exit $${PIPESTATUS[0]}

check-floorplan-top: $(TOP_DIR)/place.odb
	$(FLOW_ENV) FLOW_DESIGN=pcr_top FLOW_BUILD=$(TOP_DIR) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | \
	    grep -E '^(FAIL|utilization|scan  |check_floorplan)'; exit $${PIPESTATUS[0]}
