#!/usr/bin/env bash
# the testbench on a copy of the RTL whose merges serve input 0 first must stop on the fairness assertion
# usage: [OUT=folder] scripts/fairness_failure.sh [plusargs of one run, default +test=hold_results]
set -euo pipefail
cd "$(dirname "$0")/.."

bad=tests/cases/merge_priority
out=${OUT:-build/merge_priority}
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch -s -d "$out" -p1 < "$bad/fixed_priority.patch"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module lombok_ste_tb --Mdir "$out/obj" -o bench \
    tests/models/sg13g2_slgcp_1.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    ${files//rtl\//$out/rtl/} tb/lombok_ste_tb.sv > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

run=${*:-+test=hold_results}
"$out/obj/bench" $run +period_ns=8.695 > "$out/run.log" 2>&1 || true
if ! grep -q "Assertion failed in .*g_fairness" "$out/run.log"; then
  tail -n 12 "$out/run.log"
  echo "FAIL: the fairness assertion did not stop the run with merges that serve input 0 first"
  exit 1
fi
grep -m 1 "Assertion failed" "$out/run.log"
echo "the fairness assertion stops the run with merges that serve input 0 first, as it must"
