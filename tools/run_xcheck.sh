#!/bin/sh
# ============================================================================
# run_xcheck.sh : four-state reset check of the control outputs
# ============================================================================
exec poppy sim -f tb/sim.f tb/xcheck_tb.sv --top xcheck_tb --seed 1 --threads 2 --build-threads 2 "$@"
