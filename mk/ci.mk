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
	$(SIGNOFF) run signoff/pcr_top_100mhz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci-top-function

signoff-function-lane:
	$(SIGNOFF) run signoff/pcr_lane_100mhz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci-lane-function

# Constraints and taps before routing: the lane on its placed DEF, the top on
# its placed DEF
early-lane: $(BUILD)/pcr_lane/place.odb
	$(SIGNOFF) run signoff/pcr_lane_100mhz.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/pcr_lane/place.def \
	    --out $(SIGNOFF_OUT)/ci-lane-early

early-top: $(BUILD)/pcr_top/place.odb
	$(SIGNOFF) run signoff/pcr_top_100mhz.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/pcr_top/place.def \
	    --out $(SIGNOFF_OUT)/ci-top-early

# Steps of one landing
CI_STEPS ?= disk-space-test test signoff-function-top signoff-function-lane place-top check-floorplan-top \
            xprop-netlist scan-capture-short early-lane early-top

ci:
	scripts/run_steps.sh $(CI_STEPS)

# Both levels of the grade from their sources to GDS, then the sign-off
# command on each level at both operating points, lanes first, and the
# project's own checks: both
# final netlists proved equal to the RTL and the check seen to fail on a
# changed gate of each, the top's synthesized netlist proved equal to release
# 1.3's RTL, the regression with the latency bench, the four-state reset run
# on the placed netlist, floorplan and scan targets, clock arrivals at the
# macros and lanes, flat timing of the top with its lanes in every mode at
# both corners and both operating points, the scan shift through every chain,
# the scan capture of both levels against their synthesized netlists and on
# its faulty copies, the matcher input paths, the pins, outline and macro
# places against release 1.3, and the hand-off views gathered and read back.
# The run first checks that the disk has room.
.PHONY: signoff signoff-lane signoff-top
signoff-lane: gds-lane views-lane
	$(SIGNOFF) run signoff/pcr_lane_100mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_lane_100mhz

# The top's levels check reads the lane's report, and fails where the lane
# has no passing run on its present files, so the lane's run is not
# repeated here.
signoff-top: gds-top
	$(SIGNOFF) run signoff/pcr_top_100mhz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_top_100mhz

# The 83.33 MHz operating point, on the same layout
.PHONY: signoff-lane-83mhz signoff-top-83mhz signoff-lanes signoff-tops
signoff-lane-83mhz: gds-lane views-lane
	$(SIGNOFF) run signoff/pcr_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_lane

signoff-top-83mhz: gds-top
	$(SIGNOFF) run signoff/pcr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_top

# Both operating points of a level side by side, each on half the cores
signoff-lanes:
	$(MAKE) --no-print-directory -j2 signoff-lane signoff-lane-83mhz SIGNOFF_JOBS=7

signoff-tops:
	$(MAKE) --no-print-directory -j2 signoff-top signoff-top-83mhz SIGNOFF_JOBS=7

# A sign-off run writes some tens of GB under the build folder and the
# temporary folder; it stops at once where less than this is free.
SIGNOFF_MIN_FREE_GB ?= 60

.PHONY: disk-space disk-space-test
disk-space:
	scripts/disk_space.sh $(SIGNOFF_MIN_FREE_GB) $(BUILD) $${TMPDIR:-/tmp}

# The check in a scratch folder: it passes on a build folder that does not
# exist yet and on a link to a missing folder, making each, and fails on a
# bar above any disk and on a missing temporary folder
disk-space-test:
	@scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && \
	ln -s "$$scratch/target/build" "$$scratch/link" && \
	scripts/disk_space.sh 1 "$$scratch/new/build" "$$scratch" && [ -d "$$scratch/new/build" ] && \
	scripts/disk_space.sh 1 "$$scratch/link" "$$scratch" && [ -d "$$scratch/target/build" ] && \
	! scripts/disk_space.sh 1000000 "$$scratch/new/build" "$$scratch" && \
	! scripts/disk_space.sh 1 "$$scratch/new/build" "$$scratch/missing" && \
	echo "disk-space-test: pass, made both folders, failed on the bar of 1,000,000 GB and on the missing folder" || \
	{ echo "disk-space-test: FAIL"; exit 1; }

signoff: disk-space
	scripts/run_steps.sh signoff-lanes signoff-tops equiv-lane equiv-top equiv-fault-lane equiv-fault-top equiv-fold \
	    test xprop-netlist check-floorplan clock-check-top flat-timing scan-shift scan-capture scan-capture-bad \
	    matcher-paths pin-check pin-check-bad macro-check macro-check-bad spare-reach spare-reach-bad handoff-check
