#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : shift patterns through every scan chain of a netlist
# ==============================================================================
# Usage: scan_shift.sh NETLIST WORKDIR
# The netlist runs in four states on the kit's cell and SRAM models, so a
# flop that the patterns never reach stays unknown and fails the compare.
# SCAN_BREAK=N ties the scan input of the Nth scan flop in the file low, to
# show that the check fails.
set -euo pipefail
netlist=$(realpath "$1")
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work" && mkdir -p "$work"

# Broken chain for the failing case
if [ -n "${SCAN_BREAK:-}" ]; then
    cp "$netlist" "$work/netlist.v"
    python3 - "$work/netlist.v" "$SCAN_BREAK" <<'EOF'
import re, sys
path, number = sys.argv[1], int(sys.argv[2])
text = open(path).read()
links = list(re.finditer(r"\.SCD\([^()]*\)", text))
link = links[number]
open(path, "w").write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
EOF
    netlist=$work/netlist.v
fi

# Sources
cat > "$work/files.f" <<EOF
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$netlist
$here/scan_shift_tb.sv
EOF

# Simulation
"$root/tools/run_scan_shift.sh" "$work/files.f" 2>&1 | tee "$work/sim.log"
grep -q "^scan shift: 8 chains passed" "$work/sim.log"
