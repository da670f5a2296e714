#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT_DIR:-build/flat}
jobs=${FLAT_JOBS:-2}
sessions=(func_ss func_ff shift_ss shift_ff)
export TMPDIR=${TMPDIR:-/tmp}

for tool in sta /usr/bin/time awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "flat timing: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"

# SESSIONS
# One sta session per mode and corner, each on one thread, so that two
# sessions side by side use two threads.
run_session() {
  local name=$1 dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_MODE=${name%_*} FLAT_CORNER=${name#*_} FLAT_OUT=$dir FLAT_THREADS=1 \
    /usr/bin/time -v -o "$dir/time.txt" sta -no_init -exit scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/exit"
}

for name in "${sessions[@]}"; do
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n
  done
  echo "flat timing: $name started"
  run_session "$name" &
done
wait

# SUMMARY
# Every session must leave every field, and a field that does not parse
# fails the run as a violation would.
table=$out/summary.txt
missing_parasitics=""
{
  printf '%-9s %-6s %9s %12s %9s %12s %9s %9s %9s %9s %8s %8s\n' session status setup_wns setup_tns \
    hold_wns hold_tns bnd_setup bnd_hold int_setup int_hold wall_s peak_mb
  for name in "${sessions[@]}"; do
    dir=$out/$name
    line=$(awk -v name="$name" -v exit_file="$dir/exit" -v time_file="$dir/time.txt" '
      function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
      function low(key, value) { if (!(key in worst) || value < worst[key]) worst[key] = value }
      FILENAME == exit_file { code = $1; next }
      FILENAME == time_file {
        if ($0 ~ /Elapsed \(wall clock\)/) {
          count = split($NF, part, ":"); wall = 0
          for (i = 1; i <= count; i++) wall = wall * 60 + part[i]
        }
        if ($0 ~ /Maximum resident set size/) peak = $NF / 1024
        next
      }
      $1 == "status" || $1 ~ /_(wns|tns)$/ { field[$1] = $2 }
      $1 == "failure" && first == "" { first = substr($0, 9) }
      $1 == "no_parasitics" { field[$1] = substr($0, 15) }
      $1 == "path" {
        paths++
        if ($4 == "none") next
        if (!number($4)) { bad = bad " path:" $3; next }
        if ($4 < 0) negative = 1
        if ($3 == "any") next
        kind = ($3 ~ /^inside_/) ? "int" : "bnd"
        low(kind "_" $2, $4)
      }
      END {
        problem = ""
        if (first != "") problem = problem " " first ";"
        if (code != "0") problem = problem " exit=" code
        if (field["status"] != "pass") problem = problem " status=" field["status"]
        for (key in field) if (key ~ /_(wns|tns)$/ && !number(field[key]) && field[key] != "unchecked") problem = problem " " key
        if (!("hold_wns" in field) || !("setup_wns" in field) || !("no_parasitics" in field)) problem = problem " fields"
        if (!paths || bad != "") problem = problem " paths" bad
        if (wall == "" || peak == "") problem = problem " time"
        if (field["setup_wns"] + 0 < 0 || field["hold_wns"] + 0 < 0 || negative) problem = problem " negative"
        for (key in worst) worst[key] = sprintf("%.1f", worst[key])
        printf "%-9s %-6s %9s %12s %9s %12s %9s %9s %9s %9s %8.0f %8.0f|%s|%s\n", name, \
          (problem == "" ? "pass" : "FAIL"), field["setup_wns"], field["setup_tns"], field["hold_wns"], \
          field["hold_tns"], ("bnd_setup" in worst ? worst["bnd_setup"] : "-"), ("bnd_hold" in worst ? worst["bnd_hold"] : "-"), \
          ("int_setup" in worst ? worst["int_setup"] : "-"), ("int_hold" in worst ? worst["int_hold"] : "-"), wall, peak, \
          problem, field["no_parasitics"]
      }' "$dir/exit" "$dir/time.txt" "$dir/summary.txt" 2> /dev/null)
    if [[ -z $line ]]; then
      line=$(printf '%-9s %-6s|no summary|' "$name" FAIL)
    fi
    IFS='|' read -r row problem parasitics <<< "$line"
    echo "$row"
    if [[ -n $problem ]]; then
      echo "  failed:$problem (see $dir/sta.log)"
    fi
    if [[ -n $parasitics && $parasitics != none ]]; then
      missing_parasitics=$parasitics
    fi
  done
  echo
  echo "Worst paths per class (slack in ps, start, end)"
  for name in "${sessions[@]}"; do
    awk -v name="$name" '$1 == "path" { printf "%-9s %-5s %-25s %9s %s -> %s\n", name, $2, $3, $4, $5, $6 }' \
      "$out/$name/summary.txt" 2> /dev/null
  done
  if [[ -n $missing_parasitics ]]; then
    echo
    echo "NOT A SIGN-OFF RESULT: no parasitics for $missing_parasitics (FLAT_ALLOW_NO_SPEF)"
  fi
} > "$table"
cat "$table"

if grep -q '^  failed:' "$table"; then
  exit 1
fi
if grep -q '^NOT A SIGN-OFF' "$table"; then
  echo "flat timing: development run without parasitics for some levels, not a sign-off result" >&2
fi
