#!/usr/bin/env bash
# bench runs in Icarus, with tests/probes/energy_probe.sv counting the reference-energy extremes at the engines' ports
# usage: scripts/probe_energy.sh [--extremes] PLUSARGS...   one run of the bench, or of the extremes bench
#        scripts/probe_energy.sh --all [CONFIG]            every run of both benches, CONFIG naming the extremes bench's runs
#        scripts/probe_energy.sh --failure                 the short centers case, where the probe must find no center
#                                                          limit and no interior peak near one
set -euo pipefail
cd "$(dirname "$0")/.."

out=${PROBE_OUT:-build/probe_energy}
jobs=${PROBE_JOBS:-4}
figures=(center_min center_max zero_fill_low zero_fill_high line_change_back_to_back
         reference_sample_min reference_sample_max track_sample_min track_sample_max
         reference_energy_max track_energy_max fit_near_center_min fit_near_center_max)

usage() {
  echo "usage: $0 [--extremes] PLUSARGS... | --all [CONFIG] | --failure" >&2
  exit 2
}

# one simulation build for each bench, the probe beside the bench's top
build() {
  local bench=$1 top files sram
  mkdir -p "$out/$bench"
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  if [ "$bench" = extremes ]; then
    top=lombok_ste_extremes_tb
    set -- -DPROBE_BENCH=$top tests/benches/lombok_ste_extremes_tb.sv
  else
    top=lombok_ste_tb
    set -- $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
  fi
  iverilog -g2012 -DFUNCTIONAL -o "$out/$bench/probe.vvp" -s $top -s energy_probe \
      tests/models/sg13g2_slgcp_1.v \
      "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
      $files "$@" tests/probes/energy_probe.sv > "$out/$bench/build.log" 2>&1 \
    || { cat "$out/$bench/build.log"; echo "PROBE FAIL: the $bench bench does not build"; exit 1; }
}

run_name() {
  echo "$*" | sed 's/+//g; s/  */,/g'
}

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# a run gives every figure or fails
simulate() {
  local bench=$1 name log
  shift
  name=$(run_name "$@")
  log="$out/$bench/$name.log"
  vvp -n "$out/$bench/probe.vvp" "$@" +period_ns="$period" > "$log" 2>&1 || true
  {
    if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
      echo "fault the bench run did not pass"
    fi
    for figure in "${figures[@]}"; do
      value=$(sed -n "s/^PROBE $figure \([0-9][0-9]*\)$/\1/p" "$log")
      if [ -z "$value" ]; then
        echo "fault no figure $figure"
      else
        echo "figure $figure $value"
      fi
    done
  } > "$out/$bench/$name.figures"
}

show() {
  local bench=$1 name
  shift
  name=$(run_name "$@")
  grep "^PROBE\|^BENCH" "$out/$bench/$name.log" || true
  sed -n "s/^fault /PROBE FAIL: $bench $name: /p" "$out/$bench/$name.figures"
  ! grep -q "^fault" "$out/$bench/$name.figures"
}

extreme_runs() {
  python3 - "$1" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
entries = [entry for entry in config.get("extra_bench", []) if entry.get("top") == "lombok_ste_extremes_tb"]
if len(entries) != 1:
    sys.exit(f"{sys.argv[1]}: {len(entries)} [[extra_bench]] entries for lombok_ste_extremes_tb, one needed")
for plusargs in entries[0]["plusargs"]:
    print(plusargs)
EOF
}

# figures by run, then every figure that no run reaches
judge() {
  local faults=0 rows=("$@") row bench name value figure
  declare -A reached
  printf '%-40s' run
  for figure in "${figures[@]}"; do printf ' %s' "$figure"; done
  echo
  for row in "${rows[@]}"; do
    # shellcheck disable=SC2086
    set -- $row
    bench=$1
    shift
    name=$(run_name "$@")
    printf '%-40s' "$bench $name"
    for figure in "${figures[@]}"; do
      value=$(sed -n "s/^figure $figure //p" "$out/$bench/$name.figures")
      printf " %*s" ${#figure} "${value:--}"
      if [ -n "$value" ] && [ "$value" -gt 0 ]; then reached[$figure]="${reached[$figure]:-} $bench:$name"; fi
    done
    echo
  done
  for row in "${rows[@]}"; do
    # shellcheck disable=SC2086
    set -- $row
    bench=$1
    shift
    name=$(run_name "$@")
    if grep -q "^fault" "$out/$bench/$name.figures"; then
      sed -n "s/^fault /PROBE FAIL: $bench $name: /p" "$out/$bench/$name.figures"
      faults=1
    fi
  done
  for figure in "${figures[@]}"; do
    if [ -z "${reached[$figure]:-}" ]; then
      echo "PROBE FAIL: no run reaches $figure"
      faults=1
    else
      echo "PROBE $figure reached by${reached[$figure]}"
    fi
  done
  return $faults
}

mode=${1:-}
case "$mode" in
  --failure)
    row="extremes +test=centers +case=centers_short"
    build extremes
    # shellcheck disable=SC2086
    simulate $row
    if judge "$row" > "$out/failure.log"; then
      cat "$out/failure.log"
      echo "FAIL: the probe accepted tests/cases/centers_short"
      exit 1
    fi
    cat "$out/failure.log"
    if grep -q "^PROBE FAIL: extremes" "$out/failure.log"; then
      echo "FAIL: the run on tests/cases/centers_short did not pass with every figure"
      exit 1
    fi
    for figure in center_min center_max fit_near_center_min fit_near_center_max; do
      grep -q "^PROBE FAIL: no run reaches $figure$" "$out/failure.log" \
        || { echo "FAIL: the probe found $figure in tests/cases/centers_short"; exit 1; }
    done
    echo "the probe reports the missing center limits and interior peaks near them, as it must"
    ;;

  --all)
    config=${2:-signoff/lombok_ste.toml}
    mapfile -t locked < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
    extra=$(extreme_runs "$config") || { echo "PROBE FAIL: cannot read the extremes bench's runs from $config"; exit 1; }
    mapfile -t extremes <<< "$extra"
    build locked
    build extremes
    rows=()
    for plusargs in "${locked[@]}"; do rows+=("locked $plusargs"); done
    for plusargs in "${extremes[@]}"; do rows+=("extremes $plusargs"); done

    # the extremes bench's runs are the longest, so they start first
    for row in "${rows[@]:${#locked[@]}}" "${rows[@]:0:${#locked[@]}}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
      # shellcheck disable=SC2086
      simulate $row &
    done
    wait
    judge "${rows[@]}" | tee "$out/table.txt"
    [ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
    echo "PROBE PASS"
    ;;

  --extremes)
    shift
    [ $# -gt 0 ] || usage
    build extremes
    simulate extremes "$@"
    show extremes "$@" || exit 1
    ;;

  +*)
    build locked
    simulate locked "$@"
    show locked "$@" || exit 1
    ;;

  *)
    usage
    ;;
esac
