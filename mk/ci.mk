# ----------------------------------------------------------------------------
# ci.mk   continuous integration and sign-off targets
# ----------------------------------------------------------------------------

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff

# Function checks on the sources
.PHONY: signoff-function-top signoff-function-lane
signoff-function-top:
	$(SIGNOFF) run signoff/pcr_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-top-function

signoff-function-lane:
	$(SIGNOFF) run signoff/pcr_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-lane-function

# Steps of one landing
CI_STEPS ?= test signoff-function-top signoff-function-lane

.PHONY: ci
ci:
	scripts/run_steps.sh $(CI_STEPS)
