#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/ihp-sg13g2/scs_chip/base/3_3_place_gp.odb
source scripts/steps.sh

# Reference model and the own checks' tests
step model python3 -m unittest discover -s model
step em_check python3 -m unittest tests/test_em_check.py
step sram_power python3 -m unittest tests/test_sram_power.py
step power_split python3 -m unittest tests/test_power_split.py
step hold_correlation python3 -m unittest tests/test_hold_correlation.py
step liberty_order python3 -m unittest tests/test_liberty_order.py
step topmetal2_check python3 -m unittest tests/test_topmetal2_check.py

# Stage keys: the thread count enters them, and the caller's environment
# does not reach the flow
step stage_keys scripts/key_check.sh

# Function: lock, design, bench, coverage and mutants
step function signoff run signoff/scs_chip.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_function

# Flow through global placement with its guard and floorplan check, then the
# constraints of the placed database
step flow make ci-flow NUM_CORES=8
step early signoff run signoff/scs_chip.toml --early "$placed" -j 8 --out build/signoff/ci_early

# Scan shift through every chain of the placed netlist
step scan scripts/scan_sim.sh "$placed"

summary
