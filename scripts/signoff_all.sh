#!/usr/bin/env bash
# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/signoff_all
mkdir -p "$log"
summary=()
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log/$name.log" 2>&1; then
    summary+=("PASS  $name ($((SECONDS - start)) s)")
  else
    summary+=("FAIL  $name ($((SECONDS - start)) s), see $log/$name.log")
    failed=1
  fi
  tail -n 1 "$log/$name.log"
}

verdict() {
  local name=$1
  local line
  line=$(tail -n 1 "build/signoff/$name.log" 2>/dev/null)
  case "$line" in
    "SIGNOFF PASS"*) summary+=("PASS  $name: $line") ;;
    *) summary+=("FAIL  $name: ${line:-no verdict}"); failed=1 ;;
  esac
}

# layout of both levels, the engine's views first
step engine-flow make engine-abstract
step top-flow make top-final

# the sign-off command at each level, every check, mode and corner
mkdir -p build/signoff
step signoff-engine bash -c "signoff run signoff/ste_engine.toml -j 8 --out build/signoff/ste_engine > build/signoff/ste_engine.log 2>&1; true"
verdict ste_engine
step signoff-top bash -c "signoff run signoff/lombok_ste.toml -j 8 --out build/signoff/lombok_ste > build/signoff/lombok_ste.log 2>&1; true"
verdict lombok_ste

# the project's own checks, each with its failing case
for target in scan-shift-engine scan-shift-top scan-shift-failure fourstate fourstate-failure \
              probe-sum-path probe-sum-path-failure flat-timing flat-timing-failure \
              check-targets check-targets-failure views check-views check-views-failure; do
  step "$target" make "$target"
done

echo
printf '%s\n' "${summary[@]}" | tee "$log/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "MAKE SIGNOFF: not signed off"
  exit 1
fi
echo "MAKE SIGNOFF: signed off at both levels"
