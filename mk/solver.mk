# ----------------------------------------------------------------------------
# solver.mk   solver vectors and unit testbench
# ----------------------------------------------------------------------------

SOLVER_RTL   := rtl/pcr_solver.v rtl/pcr_solver_datapath.v rtl/pcr_solver_mac.v \
                rtl/pcr_solver_normalise.v rtl/pcr_solver_root.v rtl/pcr_solver_divide.v \
                rtl/pcr_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v
SOLVER_TB    := tests/unit/pcr_solver_tb.sv

# Vectors are committed; this rewrites them from the model
.PHONY: solver-vectors
solver-vectors:
	$(PYTHON) tests/gen/gen_solver.py

.PHONY: solver-test
solver-test:
	$(SIM_RUN) --top pcr_solver_tb $(SOLVER_RTL) $(SOLVER_TB)

TESTS += solver-test
