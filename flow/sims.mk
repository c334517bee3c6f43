# ==============================================================================
# sims.mk  scan, memory BIST and reset sweep simulations of the final netlist
# ==============================================================================

# The runs read the database of the ECO variant and the chain report of the
# placement stage. Each corner is a target of its own; the untimed runs take
# the cell functions from Liberty and serve quick checks.
SIM_DB      ?= $(ECO_WORK)/6_final.odb
SIM_REPORT  ?= $(subst /results/,/reports/,$(patsubst %/eco,%/base,$(ECO_WORK)))/scan_chains.rpt
SIM_WORK    ?= $(PROJECT)/build/sims
SIM_FAULT   ?= u_acc2:37:0
SIM_CORNERS := none slow fast

SCAN_SIMS    := $(addprefix scan-sim-,$(SIM_CORNERS))
BIST_SIMS    := $(addprefix bist-sim-,$(SIM_CORNERS))
RESET_SWEEPS := $(addprefix reset-sweep-,slow fast)

# The sweep step at each corner lies below the narrowest setup and hold
# window of its registers (73 to 74 ps slow, 25 to 26 ps fast), so that no
# change can pass a window between two points
RESET_SWEEP_STEP_slow := 50
RESET_SWEEP_STEP_fast := 20

.PHONY: scan-sim bist-sim reset-sweep $(SCAN_SIMS) $(BIST_SIMS) $(RESET_SWEEPS)

# Both extracted corners; make -j 2 runs them side by side
scan-sim: scan-sim-slow scan-sim-fast
bist-sim: bist-sim-slow bist-sim-fast
reset-sweep: reset-sweep-slow reset-sweep-fast

$(SCAN_SIMS): scan-sim-%:
	$(PROJECT)/scripts/scan_sim.sh --corner $* --work $(SIM_WORK) $(SIM_DB) $(SIM_REPORT)

$(BIST_SIMS): bist-sim-%:
	$(PROJECT)/scripts/bist_sim.sh --corner $* --fault $(SIM_FAULT) --work $(SIM_WORK) $(SIM_DB)

$(RESET_SWEEPS): reset-sweep-%:
	$(PROJECT)/scripts/reset_sweep.sh --corner $* --step $(RESET_SWEEP_STEP_$*) --work $(SIM_WORK) $(SIM_DB)
