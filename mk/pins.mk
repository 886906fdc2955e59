# ----------------------------------------------------------------------------
# pins.mk   pin plan of both levels against release 1.3
# ----------------------------------------------------------------------------

PINS_OUT       := $(BUILD)/pins
PINS_TOP_LIST  := doc/generated/pins_pcr_top_release_1.3.csv
PINS_LANE_LIST := doc/generated/pins_pcr_lane_release_1.3.csv

.PHONY: pin-lists-release pin-check pin-check-bad

# ----------------------------------------------------------------------------
# Lists of release 1.3
# ----------------------------------------------------------------------------

# Release 1.3's abstracts come from its rebuild by make release-signoff. Its
# top is ECO 2's, which kept the base top's pins. PINS_RELEASE_BUILD points
# at another build folder of the same commit.
PINS_RELEASE       := 910b4c3
PINS_RELEASE_BUILD ?= $(BUILD)/release/$(PINS_RELEASE)/build
PINS_RELEASE_TOP    = $(PINS_RELEASE_BUILD)/eco2/views/pcr_top.lef
PINS_RELEASE_LANE   = $(PINS_RELEASE_BUILD)/pcr_lane/views/pcr_lane.lef

pin-lists-release: scripts/pin_list.py
	$(PYTHON) scripts/pin_list.py --source "build/eco2/views/pcr_top.lef of release 1.3 at $(PINS_RELEASE)" \
	    $(PINS_RELEASE_TOP) $(PINS_TOP_LIST)
	$(PYTHON) scripts/pin_list.py --source "build/pcr_lane/views/pcr_lane.lef of release 1.3 at $(PINS_RELEASE)" \
	    $(PINS_RELEASE_LANE) $(PINS_LANE_LIST)

# ----------------------------------------------------------------------------
# Check of the grade
# ----------------------------------------------------------------------------

# The grade's own abstracts unless PIN_CHECK_TOP_LEF and PIN_CHECK_LANE_LEF
# name others
PIN_CHECK_TOP_LEF  ?= $(TOP_VIEW_LEF)
PIN_CHECK_LANE_LEF ?= $(LANE_VIEW_LEF)

pin-check: $(PIN_CHECK_TOP_LEF) $(PIN_CHECK_LANE_LEF) $(PINS_TOP_LIST) $(PINS_LANE_LIST) scripts/pin_check.py
	@mkdir -p $(PINS_OUT)
	@status=0; \
	$(PYTHON) scripts/pin_check.py $(PINS_TOP_LIST) $(PIN_CHECK_TOP_LEF) > $(PINS_OUT)/check_pcr_top.txt || status=1; \
	$(PYTHON) scripts/pin_check.py $(PINS_LANE_LIST) $(PIN_CHECK_LANE_LEF) > $(PINS_OUT)/check_pcr_lane.txt || status=1; \
	cat $(PINS_OUT)/check_pcr_top.txt $(PINS_OUT)/check_pcr_lane.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Check on a moved pin
# ----------------------------------------------------------------------------

# One pin of each level is moved by one routing track along its edge. The
# check must then fail on that pin alone, and by its position.
PIN_BAD_TOP   ?= match_valid
PIN_BAD_LANE  ?= res_valid
PINS_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

define pin_check_bad
	@mkdir -p $(PINS_OUT)
	@$(PYTHON) scripts/pin_check.py --move $(3) --tech $(PINS_TECH_LEF) $(2) $(PINS_OUT)/$(1).moved.lef
	@$(PYTHON) scripts/pin_check.py $(4) $(PINS_OUT)/$(1).moved.lef > $(PINS_OUT)/$(1).moved.txt; \
	status=$$?; cat $(PINS_OUT)/$(1).moved.txt; \
	names=$$(awk '$$1 == "FAIL" { print $$3 }' $(PINS_OUT)/$(1).moved.txt | sort -u | xargs); \
	if [ $$status -ne 1 ] || [ "$$names" != "$(3)" ] || \
	   ! grep -qF 'FAIL  $(1)  $(3)  position ' $(PINS_OUT)/$(1).moved.txt; then \
	    echo "pin-check-bad: FAIL expected $(1) to fail on the position of $(3) alone, found exit $$status on '$$names'"; \
	    exit 1; \
	fi; \
	echo "pin-check-bad: $(1) with $(3) moved fails on that pin alone"
endef

pin-check-bad: $(PIN_CHECK_TOP_LEF) $(PIN_CHECK_LANE_LEF) $(PINS_TOP_LIST) $(PINS_LANE_LIST) scripts/pin_check.py
	$(call pin_check_bad,pcr_top,$(PIN_CHECK_TOP_LEF),$(PIN_BAD_TOP),$(PINS_TOP_LIST))
	$(call pin_check_bad,pcr_lane,$(PIN_CHECK_LANE_LEF),$(PIN_BAD_LANE),$(PINS_LANE_LIST))

# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------

# The SRAMs and lanes of the grade's top stand where release 1.3 has them.
# macro-check-bad moves one lane by one site in a copy of the DEF and passes
# only if the check fails on it alone.
MACROS_TOP_LIST := doc/generated/macros_pcr_top_release_1.3.csv
MACRO_CHECK_DEF ?= $(TOP_DIR)/final.def

.PHONY: macro-list-release macro-check macro-check-bad

macro-list-release: scripts/macro_list.py
	$(PYTHON) scripts/macro_list.py --source "build/eco2/final.def of release 1.3 at $(PINS_RELEASE)" \
	    $(PINS_RELEASE_BUILD)/eco2/final.def $(MACROS_TOP_LIST)

macro-check: $(MACRO_CHECK_DEF) scripts/macro_list.py
	$(PYTHON) scripts/macro_list.py --check $(MACROS_TOP_LIST) $(MACRO_CHECK_DEF)

macro-check-bad: $(MACRO_CHECK_DEF) scripts/macro_list.py
	@mkdir -p $(PINS_OUT)
	@sed -E '/^ *- u_lane1 pcr_lane/ s/\( ([0-9]+) ([0-9]+) \)/( \1 \2 ) ;MOVED/' $(MACRO_CHECK_DEF) | \
	    awk '/;MOVED/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3) + 460; \
	        sub(/\( [0-9]+ /, "( " x " "); sub(/ ;MOVED/, "") } { print }' > $(PINS_OUT)/pcr_top.moved.def
	@status=0; $(PYTHON) scripts/macro_list.py --check $(MACROS_TOP_LIST) $(PINS_OUT)/pcr_top.moved.def \
	    > $(PINS_OUT)/macro_check_bad.txt || status=$$?; cat $(PINS_OUT)/macro_check_bad.txt; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $(PINS_OUT)/macro_check_bad.txt) -eq 1 ] && \
	    grep -q '^FAIL  u_lane1 ' $(PINS_OUT)/macro_check_bad.txt; then \
	    echo "macro-check-bad: the top with u_lane1 moved fails on that macro alone"; \
	else echo "macro-check-bad: FAIL, the check did not fail on the moved lane alone"; exit 1; fi
