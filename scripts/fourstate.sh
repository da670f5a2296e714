#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# An optional argument names another source root, for a modified copy of rtl/ and design.json.
root=${1:-.}
build=build/verify/fourstate
mkdir -p "$build"

fail() {
  echo "fourstate: $*" >&2
  echo "FAIL"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# SOURCES
cells=(${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
[[ -f ${cells[0]} ]] || fail "kit cell models not found"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read $root/design.json"
estimator=()
others=()
for file in "${files[@]}"; do
  [[ -f $root/$file ]] || fail "$root/$file missing"
  case $file in
    rtl/pjc_est*) estimator+=("$root/$file") ;;
    *) others+=("$root/$file") ;;
  esac
done
((${#estimator[@]})) || fail "design.json lists no estimator files"

# ESTIMATOR
# Icarus 13 cannot read the estimator's RTL (whole unpacked-array assignments
# and unpacked-array function ports), so Yosys elaborates it and writes it back
# as plain Verilog, with constant folding as the only optimization. Its
# registers still start at X, and its clock gates and SRAM wrapper stay
# instances of the RTL modules.
TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "
  read_verilog -sv -lib $root/rtl/pjc_clock_gate.sv $root/rtl/pjc_sram_64x64.sv
  read_slang --keep-hierarchy --top pjc_estimator $root/rtl/pjc_pkg.sv ${estimator[*]}
  proc
  write_verilog -noattr $build/pjc_estimator.v" > /dev/null 2>&1 \
  || fail "Yosys could not elaborate the estimator, see $build/yosys.log"

# BUILD
iverilog -g2012 -s pjc_fourstate_tb -o "$build/fourstate.vvp" \
  "${others[@]}" "$build/pjc_estimator.v" "$root"/rtl/macros/*.v "${cells[@]}" tb/pjc_fourstate_tb.sv \
  > "$build/build.log" 2>&1 || {
  grep -v 'sorry:' "$build/build.log" | head -n 20 >&2 || true
  fail "Icarus build failed, see $build/build.log"
}

# SIMULATE
status=0
timeout 600 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$build/run.log" || true
((status != 124)) || fail "simulation timed out"
if ((status == 0)) && [[ $(grep -c 'FOURSTATE PASS' "$build/run.log") == 1 ]] && ! grep -q 'FOURSTATE FAIL' "$build/run.log"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
