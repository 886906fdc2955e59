# ----------------------------------------------------------------------------
# tools.mk   commands and options of the tools in use
# ----------------------------------------------------------------------------

# Simulator
SIM          := poppy
SIM_RUN       = $(SIM) sim --timescale 1ns/1ps
SIM_SEED     ?= 1

# Synthesis, place and route, equivalence
SYNTH        := gatesyn
PNR          := laypnr
EQUIV        := eqcheck

# Layout stages and views, run as scripts that end the session
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Stage logs are read for constraints that match nothing
CONSTRAINTS_LOG_CHECK := tools/check_constraints_log.sh
