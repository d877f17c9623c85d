#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : shift patterns through every scan chain of a netlist
# ==============================================================================
# Usage: scan_shift.sh NETLIST WORKDIR
# The cells are modelled from the kit's Liberty, the SRAMs are empty shells
# and the clock gate, which Liberty gives only as a state table, has a model
# of its own. SCAN_BREAK=N ties the scan input of the Nth scan flop in the
# file low, to show that the check fails.
set -euo pipefail
netlist=$(realpath "$1")
work=$2
here=$(cd "$(dirname "$0")" && pwd)
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
rm -rf "$work" && mkdir -p "$work"

# Cell models
yosys -q -p "read_liberty -ignore_miss_func -overwrite $lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
    $sram/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/macros.v"
cat > "$work/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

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

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$work/macros.v" "$work/clock_gate.v" "$netlist" "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/scan_shift" +verilator+rand+reset+2 | tee "$work/sim.log"
grep -q "^scan shift: 8 chains passed" "$work/sim.log"
