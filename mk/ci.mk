# ----------------------------------------------------------------------------
# ci.mk   continuous integration and sign-off targets
# ----------------------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-function-top signoff-function-lane early-lane early-top ci

# Function checks on the sources, each level in a folder of its own
signoff-function-top:
	$(SIGNOFF) run signoff/pcr_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci-top-function

signoff-function-lane:
	$(SIGNOFF) run signoff/pcr_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci-lane-function

# Constraints and taps before routing: the lane on its placed DEF, the top on
# its placed DEF
early-lane: $(BUILD)/pcr_lane/place.odb
	$(SIGNOFF) run signoff/pcr_lane.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/pcr_lane/place.def \
	    --out $(SIGNOFF_OUT)/ci-lane-early

early-top: $(BUILD)/pcr_top/place.odb
	$(SIGNOFF) run signoff/pcr_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/pcr_top/place.def \
	    --out $(SIGNOFF_OUT)/ci-top-early

# Steps of one landing
CI_STEPS ?= test signoff-function-top signoff-function-lane place-top check-floorplan-top \
            xprop-netlist early-lane early-top

ci:
	scripts/run_steps.sh $(CI_STEPS)

# Every level from its sources to GDS, then the sign-off command on each
# level, lane first, and the project's own checks: both final netlists proved
# equal to the RTL, with the check seen to fail on a changed lane, the
# regression with the latency bench, the four-state reset run on the placed
# netlist, floorplan and scan targets of both levels, clock arrivals at the
# macros and lanes, flat timing of the top with its lanes at both corners,
# the scan shift through every chain, the matcher input paths, and the
# hand-off views gathered and read back. ECO 1 follows the base's levels with
# its own sign-off and the same checks of its top, and its top is the one
# handed off.
.PHONY: signoff signoff-lane signoff-top signoff-tops
signoff-lane: gds-lane views-lane
	$(SIGNOFF) run signoff/pcr_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_lane

# The top's levels check reads the lane's report, and fails where the lane
# has no passing run on its present files, so the lane's run is not
# repeated here.
signoff-top: gds-top
	$(SIGNOFF) run signoff/pcr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_top

# The base top and ECO 1 are judged side by side, each on half the cores
signoff-tops:
	$(MAKE) --no-print-directory -j2 signoff-top signoff-eco1 SIGNOFF_JOBS=7

signoff:
	scripts/run_steps.sh signoff-lane signoff-tops equiv-lane equiv-top equiv-eco1 equiv-fault-lane \
	    test xprop-netlist xprop-netlist-eco1 check-floorplan clock-check-top clock-check-eco1 flat-timing \
	    flat-timing-eco1 scan-shift scan-shift-eco1 matcher-paths eco-reach handoff-check
