#!/bin/sh
# ============================================================================
# run_scan_shift.sh : scan shift testbench on a netlist
# ============================================================================
# Timing checks are off (-nospecify), since at zero delay the SRAM models
# flag hold failures throughout the shift.
exec poppy sim -f "$1" --top scan_shift_tb --seed 1 -nospecify --threads 4 --build-threads 4
