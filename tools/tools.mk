# ----------------------------------------------------------------------------
# tools.mk   commands and options of the tools in use
# ----------------------------------------------------------------------------

# Simulator
SIM          := poppy
SIM_RUN       = $(SIM) sim --timescale 1ns/1ps
SIM_SEED     ?= 1

# Thread cap of a simulation, which otherwise takes every core
SIM_THREADS      ?= 4
SIM_THREAD_FLAGS  = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Synthesis, place and route, equivalence
SYNTH        := gatesyn
PNR          := laypnr
EQUIV        := eqcheck

# Equivalence of a netlist with its RTL: exit 0 proved, 1 a difference, 2 no
# answer
EQUIV_RUN    := tools/equiv.sh

# A changed RTL against the golden one from reset, same exit codes
MUTANT_PROOF_RUN := tools/mutant_proof.sh

# Layout stages and views, run as scripts that end the session
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Layout steps that need the router's own commands, sourced by flow/lib/common.tcl
PNR_HOOKS    := tools/pnr_hooks.tcl

# Steps of a metal-only ECO that need the router's own options
PNR_ECO_HOOKS := tools/pnr_eco_hooks.tcl

# Stage logs are read for constraints that match nothing
CONSTRAINTS_LOG_CHECK := tools/check_constraints_log.sh

# Gate-level runs take the kit's cell models without delays
SIM_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_GATE_FLAGS  := -DFUNCTIONAL -DUNIT_DELAY=\#0.01 -nospecify
