#!/usr/bin/env bash
# Four-state reset check in Icarus on the RTL, or on a netlist given as $1.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/reset_x
mkdir -p "$out"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ $# -gt 0 ]; then
    design=("$1")
else
    design=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
fi
iverilog -g2005 -DFUNCTIONAL -o "$out/sim" -s ldv_reset_x_tb tb/ldv_reset_x_tb.v "${design[@]}" $cells \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "RESET X CHECK FAIL: build"; exit 1; }
timeout 600 vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^RESET X CHECK PASS" "$out/run.log"
