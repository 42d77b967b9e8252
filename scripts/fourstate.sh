#!/usr/bin/env bash
# four-state simulation of the RTL in Icarus: no control output is unknown after reset
# usage: scripts/fourstate.sh [+skip_reset]   (+skip_reset must fail)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s fourstate_tb \
    tests/models/sg13g2_slgcp_1.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $files tests/fourstate/fourstate_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

vvp -n "$out/fourstate.vvp" "$@" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
