#!/usr/bin/env bash
# the bench's sum_path run in Icarus, with tests/probes/sum_path_probe.sv watching the engines' sum ports
# usage: scripts/probe_sum_path.sh [--failure]   (--failure takes the spread schedule, which the probe must reject)
set -euo pipefail
cd "$(dirname "$0")/.."

schedule=sum_path
expect_failure=0
if [ "${1:-}" = "--failure" ]; then
  schedule=sum_path_spread
  expect_failure=1
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--failure]"
  exit 2
fi

out=${PROBE_OUT:-build/probe}/$schedule
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/probe.vvp" -s lombok_ste_tb -s sum_path_probe \
    tests/models/sg13g2_slgcp_1.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $files tb/lombok_ste_tb.sv tests/probes/sum_path_probe.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

vvp -n "$out/probe.vvp" +test=sum_path +schedule=$schedule +probe_case=tests/cases/sum_path +period_ns=8.695 \
    > "$out/run.log" 2>&1 || true
grep "^PROBE\|^BENCH" "$out/run.log" || true

# every figure must be read, and a missing one fails
figure() {
  local value
  value=$(sed -n "s/^PROBE $1 \([0-9][0-9]*\)$/\1/p" "$out/run.log")
  if [ -z "$value" ]; then
    echo "PROBE FAIL: no figure $1 in $out/run.log" >&2
    echo -1
  else
    echo "$value"
  fi
}

faults=()
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL\|^PROBE FAIL" "$out/run.log" \
  || faults+=("the bench run did not pass")
[ "$(figure consecutive_first_beats)" -gt 0 ] || faults+=("no first beats of two engines on consecutive cycles")
[ "$(figure four_in_a_row)" -gt 0 ] || faults+=("no kernel with the first beats of all four engines on four consecutive cycles")
[ "$(figure even_peaks_interleaved)" -gt 0 ] || faults+=("no even peak with another engine's beat after its left neighbour")
[ "$(figure clear_partial_engines)" -eq 4 ] || faults+=("no clear while all four engines had a partial kernel at the top")

for fault in "${faults[@]}"; do echo "PROBE FAIL: $fault"; done
if [ "$expect_failure" -eq 1 ]; then
  if [ ${#faults[@]} -eq 0 ]; then
    echo "FAIL: the probe accepted the spread schedule"
    exit 1
  fi
  if ! grep -q "^BENCH PASS" "$out/run.log"; then
    echo "FAIL: the bench itself failed on the spread schedule"
    exit 1
  fi
  echo "the probe rejects the spread schedule, as it must"
  exit 0
fi
if [ ${#faults[@]} -ne 0 ]; then
  exit 1
fi
echo "PROBE PASS"
