# ----------------------------------------------------------------------------
# top_eco1.mk   ECO 1 on the base's final top database
# ----------------------------------------------------------------------------

ECO_DIR   := $(BUILD)/eco1
ECO_SRC   := $(ECO_DIR)/src
ECO_FLOW  := flow/eco1/netlist.tcl flow/eco1/layout.tcl flow/fill.tcl flow/final.tcl $(TOP_FLOW)
ECO_LEFS  := $(patsubst $(TOP_DIR)/lef/%,$(ECO_DIR)/lef/%,$(SRAM_LEFS) $(TOP_LANE_LEF))

.PHONY: eco1-synth eco1-netlist eco1-layout eco1-final eco1-gds

# The layout reads the base's run-time LEFs
$(ECO_DIR)/lef/%.lef: $(TOP_DIR)/lef/%.lef
	@mkdir -p $(ECO_DIR)/lef
	cp $< $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, as the base's
# ----------------------------------------------------------------------------

eco1-synth: $(ECO_DIR)/synth/netlist.v

$(ECO_DIR)/synth.stamp: eco-source $(LANE_VIEW_LEF) FORCE
	@$(STAMP) $@ tools/synth.tcl constraints/pcr_top.func.sdc $(ECO_SRC)/rtl/*.v $(RTL_INCLUDES) $(LANE_VIEW_LIB)

$(ECO_DIR)/synth/netlist.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH) tools/synth.tcl top=pcr_top out=$(ECO_DIR)/synth \
	    sdc=constraints/pcr_top.func.sdc threads=$(FLOW_THREADS) \
	    blackbox=pcr_lane blackbox_lib=$(LANE_VIEW_LIB) \
	    "files=$$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ')" 2>&1 | tee $(ECO_DIR)/synth/log.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Netlist with the base's chains and spares
# ----------------------------------------------------------------------------

ECO_BASE_ENV = ECO_BASE_DB=$(TOP_DIR)/final.odb ECO_BASE_NETLIST=$(TOP_DIR)/final.v \
               ECO_BASE_CHAINS=$(TOP_DIR)/reports/scan_chains.txt ECO_SYNTH=$(ECO_DIR)/synth/netlist.v \
               ECO_NETLIST=$(ECO_DIR)/netlist.v ECO_CHAINS=$(ECO_DIR)/reports/scan_chains.txt \
               ECO_REVISION=$(ECO_DIR)/reports/revision.txt

eco1-netlist: $(ECO_DIR)/netlist.v

$(ECO_DIR)/netlist.stamp: $(ECO_DIR)/synth/netlist.v $(TOP_DIR)/final.odb $(ECO_LEFS) FORCE
	@$(STAMP) $@ $(ECO_DIR)/synth/netlist.v $(TOP_DIR)/final.v $(TOP_DIR)/reports/scan_chains.txt $(ECO_FLOW)

$(ECO_DIR)/netlist.v: $(ECO_DIR)/netlist.stamp
	@mkdir -p $(ECO_DIR)/reports
	@mkdir -p $(ECO_DIR)/logs/eco1
	export $(ECO_BASE_ENV); $(call run_stage,pcr_top,$(ECO_DIR),eco1/netlist)

# ----------------------------------------------------------------------------
# ECO stage, fill and final database
# ----------------------------------------------------------------------------

eco1-layout: $(ECO_DIR)/eco.odb

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/netlist.v FORCE
	@$(STAMP) $@ $(ECO_DIR)/netlist.v $(ECO_DIR)/reports/revision.txt $(TOP_DIR)/final.odb \
	    $(TOP_DIR)/final.slow.spef $(TOP_DIR)/final.fast.spef $(ECO_FLOW)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs/eco1
	export $(ECO_BASE_ENV); $(call run_stage,pcr_top,$(ECO_DIR),eco1/layout)

$(ECO_DIR)/fill.stamp: $(ECO_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/eco.odb $(ECO_FLOW)

$(ECO_DIR)/fill.odb: $(ECO_DIR)/fill.stamp
	$(call run_stage,pcr_top,$(ECO_DIR),fill)

eco1-final: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.stamp: $(ECO_DIR)/fill.odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/fill.odb $(ECO_FLOW)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	$(call run_stage,pcr_top,$(ECO_DIR),final)

eco1-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(LANE_DIR)/final.gds flow/stream_gds.py flow/pcr_top/merge_gds.py
	$(GDS_RUN) -rd def_file=$(ECO_DIR)/final.def -rd gds=$(ECO_DIR)/stream.gds \
	    -rd "lefs=$(ECO_LEFS)" -rd "cells=$(MACRO_GDS)" \
	    2>&1 | tee $(ECO_DIR)/logs/gds.log; exit $${PIPESTATUS[0]}
	klayout -zz -r flow/pcr_top/merge_gds.py -rd top_gds=$(ECO_DIR)/stream.gds -rd gds=$@ \
	    -rd "cells=$(MACRO_GDS)" 2>&1 | tee -a $(ECO_DIR)/logs/gds.log; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Checks of the ECO's final top
# ----------------------------------------------------------------------------

.PHONY: equiv-eco1 flat-timing-eco1 signoff-eco1

# The patched RTL against the ECO's final netlist, lanes and SRAMs at their pins
equiv-eco1: $(ECO_DIR)/final.odb
	$(EQUIV_ENV) $(EQUIV_RUN) --box pcr_lane $(EQUIV_MACRO_LIBS) pcr_top $(ECO_DIR)/final.v \
	    $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv-final $$(ls $(ECO_SRC)/rtl/*.v)

define flat_eco_run
	@mkdir -p $(CHECKS_OUT)/flat-eco1
	@FLAT_CORNER=$(1) FLAT_BUILD=$(BUILD) FLAT_TOP=$(ECO_DIR) FLAT_OUT=$(CHECKS_OUT)/flat-eco1/$(1) \
	    FLAT_VIEWS=$(BUILD)/views $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat-eco1/$(1).log 2>&1; \
	status=$$?; tail -n 1 $(CHECKS_OUT)/flat-eco1/$(1).log; cat $(CHECKS_OUT)/flat-eco1/$(1)/lane_budgets.txt; exit $$status
endef

flat-timing-eco1: $(ECO_DIR)/final.odb
	$(call flat_eco_run,slow)
	$(call flat_eco_run,fast)

signoff-eco1: eco-source $(ECO_DIR)/final.gds
	$(SIGNOFF) run signoff/pcr_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_top-eco1

.PHONY: xprop-netlist-eco1 scan-shift-eco1 clock-check-eco1

# Four-state run of the ECO's final netlist with the patched testbench
xprop-netlist-eco1: eco-source $(ECO_DIR)/final.odb
	@mkdir -p $(CHECKS_OUT)
	@$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(ECO_DIR)/final.v $(LANE_DIR)/final.v \
	    $(wildcard tb/models/sky130_sram_*.v) $(ECO_SRC)/tests/xprop/pcr_reset_x_tb.sv --top pcr_reset_x_tb \
	    > $(CHECKS_OUT)/xprop-netlist-eco1.log 2>&1; \
	grep -E '^(XPROP|ERROR)' $(CHECKS_OUT)/xprop-netlist-eco1.log | tail -n 5; \
	grep -qx 'XPROP PASS' $(CHECKS_OUT)/xprop-netlist-eco1.log

# Scan shift through every chain of the ECO's top, whose first chain holds
# the new registers
ECO_CHAINS_FILE = $(ECO_DIR)/reports/scan_chains.txt

scan-shift-eco1: $(ECO_DIR)/final.odb
	@mkdir -p $(CHECKS_OUT)
	@lane=$$(grep -c . $(LANE_CHAINS)); \
	lengths="+chain3=$$lane +chain4=$$lane +chain5=$$lane +chain6=$$lane"; \
	for chain in 0 1 2; do \
	    lengths="$$lengths +chain$$chain=$$(grep -c "^scan_in\[$$chain\]" $(ECO_CHAINS_FILE))"; \
	done; \
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(ECO_DIR)/final.v $(LANE_DIR)/final.v \
	    $(wildcard tb/models/sky130_sram_*.v) tests/scan/pcr_scan_tb.sv --top pcr_scan_tb $$lengths \
	    > $(CHECKS_OUT)/scan-shift-eco1.log 2>&1; \
	grep -E '^(chain|SCAN|ERROR)' $(CHECKS_OUT)/scan-shift-eco1.log; \
	grep -qx 'SCAN PASS' $(CHECKS_OUT)/scan-shift-eco1.log

# Clock arrivals at the macros and lanes of the ECO's top
clock-check-eco1: $(ECO_DIR)/final.odb
	$(FLOW_ENV) FLOW_DESIGN=pcr_top FLOW_BUILD=$(ECO_DIR) FLOW_STAGE=final \
	    $(PNR_RUN) flow/pcr_top/clock_report.tcl > $(ECO_DIR)/logs/clock_report_final.log 2>&1; \
	    status=$$?; tail -n 70 $(ECO_DIR)/logs/clock_report_final.log | grep -E '^(corner|  |clock_report)'; exit $$status

ECO_REACH_UM := 150

# ECO cells against the spares within reach, and the nets and layers whose
# wiring the ECO changed
eco-reach: $(ECO_DIR)/final.odb
	$(PYTHON) scripts/eco_reach.py $(ECO_DIR)/final.def $(ECO_DIR)/reports/eco1.cells.txt $(ECO_REACH_UM) \
	    | tee $(ECO_DIR)/reports/eco1.reach.txt
	$(PYTHON) scripts/eco_layers.py $(TOP_DIR)/final.def $(ECO_DIR)/final.def | tee $(ECO_DIR)/reports/eco1.layers.txt

# ----------------------------------------------------------------------------
# Views of the ECO's top, one corner a session, for the hand-off
# ----------------------------------------------------------------------------

.PHONY: eco1-views

eco1-views: $(ECO_DIR)/views/pcr_top.lef

$(ECO_DIR)/views.stamp: $(ECO_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/final.odb flow/views.tcl $(TOP_FLOW)

$(ECO_DIR)/views/pcr_top.lef: $(ECO_DIR)/views.stamp
	$(call run_stage,pcr_top,$(ECO_DIR),views)
	$(call run_stage,pcr_top,$(ECO_DIR),views,typical)
	$(call run_stage,pcr_top,$(ECO_DIR),views,fast)

# Picture of the ECO's cells and the spares over the final top
runs/images/pcr_top_eco1.png: $(ECO_DIR)/final.def scripts/eco_image.tcl
	@mkdir -p runs/images $(ECO_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ECO_LEFS)" IMAGE_DEF=$< IMAGE_OUT=$@ \
	    openroad -no_init -no_splash -exit scripts/eco_image.tcl > $(ECO_DIR)/logs/eco_image.log 2>&1

pictures: runs/images/pcr_top_eco1.png
