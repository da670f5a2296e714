#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if ((${#rtl[@]} == 0)); then
  echo "run_bench: design.json lists no RTL" >&2
  exit 1
fi
sources=("${rtl[@]}" rtl/macros/*.v tb/cells/*.sv tb/pjc_tb.sv)

# RUNS
if (($#)); then
  runs=("$@")
else
  runs=()
  for vector in tests/cases/*.vec; do
    [[ -e $vector ]] && runs+=("$(basename "$vector" .vec)")
  done
fi
if ((${#runs[@]} == 0)); then
  echo "run_bench: no vector files in tests/cases, run tests/gen_cases.py" >&2
  exit 1
fi

# BUILD
# Undriven state starts random, with a fixed seed, so that a run fails the way a gate-level start would.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-assign unique --x-initial unique \
  --top-module pjc_tb -Mdir "$build/obj" -o pjc_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log" >&2
  echo "run_bench: Verilator build failed, see $build/build.log" >&2
  exit 1
}

# SIMULATE
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s%N)
  status=0
  "$build/obj/pjc_tb" +verilator+rand+reset+2 +verilator+seed+1 "+test=$run" +period_ns=0.8889 > "$log" 2>&1 || status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  cycles=$(grep -oE '^[0-9]+ cycles' "$log" | tail -n 1 | cut -d' ' -f1 || true)
  # Lines that start with "- " are the simulator's own closing report.
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-12s %6s cycles %6d ms  %s\n' "$verdict" "$run" "${cycles:-?}" "$milliseconds" "$log"
done
total=$((($(date +%s%N) - total_start) / 1000000))
printf 'total %d ms for %d runs, %d failed\n' "$total" "${#runs[@]}" "$failed"
((failed == 0))
