#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
builds=${2:-build}  # holds one folder per level, as build/ does
out=${SCAN_OUT:-build/verify/scan/$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: $*" >&2
  echo "FAIL"
  exit 1
}

# The top's chains 4 to 23 run through the partitions, so their netlists are simulated with it.
case $level in
  pjc_slice | pjc_estimator) parts=("$level"); chains=4 ;;
  pjc_top) parts=(pjc_top pjc_estimator pjc_slice); chains=24 ;;
  *) fail "usage: scripts/scan_shift.sh pjc_slice|pjc_estimator|pjc_top [BUILD_ROOT]" ;;
esac

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f $cells/empty.v ]] || fail "kit cell models not found in $cells"
mkdir -p "$out"
rm -f "$out"/*.v "$out"/chains.expect "$out"/scan.vvp

# NETLISTS
# Each level is shifted on its final database, the netlist that is handed
# off, with the ECO's hold cells in it. Cells of other threshold voltages are
# simulated with the RVT models, the only ones the kit ships, and scan flops
# with the delayed wrappers.
for part in "${parts[@]}"; do
  odb=$builds/$part/11_final.odb
  [[ -f $odb ]] || fail "$odb missing"
  [[ -f $builds/$part/reports/chains.txt ]] || fail "$builds/$part/reports/chains.txt missing"
  echo "$part: $odb"

  printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$out/$part.v" > "$out/$part.tcl"
  openroad -no_init -exit "$out/$part.tcl" > "$out/$part.log" 2>&1 && [[ -s $out/$part.v ]] \
    || fail "OpenROAD wrote no $part netlist, see $out/$part.log"
  sed -E 's/^(\s*\w+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /; s/^(\s*)(SDFHx[1-4]_ASAP7_75t_R) /\1delayed_\2 /' \
    "$out/$part.v" > "$out/$part.sim.v"
done

# EXPECTED CHAINS
# A report line is CHAIN FLOP INVERTS, in shift order. Only the length and the
# inversion of each chain reach the testbench.
python3 - "$level" "$builds" "$out" "$chains" <<'EOF' || fail "chain reports and netlists disagree"
import re
import sys

level, builds, out, chains = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])


def read_report(part, count):
    netlist = open(f"{out}/{part}.v").read()
    flops = {name.replace("\\", "") for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+|[^\s(]+)", netlist, re.M)}
    seen = set()
    report = [[0, 0] for _ in range(count)]
    for number, line in enumerate(open(f"{builds}/{part}/reports/chains.txt"), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[0].isdigit() or int(fields[0]) >= count or fields[3] not in ("0", "1"):
            sys.exit(f"{part} chains.txt line {number} is not CHAIN POSITION FLOP INVERTS with CHAIN below {count}")
        name = fields[2].replace("\\", "")
        if name not in flops or name in seen:
            sys.exit(f"{part} chains.txt line {number}: {name} is no scan flop of the netlist, or is listed twice")
        seen.add(name)
        report[int(fields[0])][0] += 1
        report[int(fields[0])][1] ^= int(fields[3])
    print(f"{part}: {len(seen)} flops in the report, {len(flops - seen)} scan flops on no chain")
    return report


if level == "pjc_top":
    partitions = read_report("pjc_estimator", 4) + 4 * read_report("pjc_slice", 4)
    expected = read_report("pjc_top", chains)
    for chain, (length, inverts) in enumerate(partitions, 4):
        expected[chain][0] += length
        expected[chain][1] ^= inverts
else:
    expected = read_report(level, chains)

for chain, (length, inverts) in enumerate(expected):
    if length == 0:
        sys.exit(f"chain {chain} is in no report")
with open(f"{out}/chains.expect", "w") as file:
    for length, inverts in expected:
        print(length, inverts, file=file)
EOF

# BUILD
netlists=()
for part in "${parts[@]}"; do
  netlists+=("$out/$part.sim.v")
done
iverilog -g2012 -s pjc_scan_tb -DLEVEL="$level" -Ppjc_scan_tb.CHAINS="$chains" -o "$out/scan.vvp" \
  tb/pjc_scan_tb.sv tb/pjc_scan_cells.v "${netlists[@]}" rtl/macros/*.v \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" > "$out/build.log" 2>&1 || {
  grep -v 'sorry:' "$out/build.log" | head -n 20 >&2 || true
  fail "Icarus build failed, see $out/build.log"
}

# SIMULATE
status=0
timeout 1800 vvp -n "$out/scan.vvp" +chains="$out/chains.expect" > "$out/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$out/run.log" || true
((status != 124)) || fail "simulation timed out"
if ((status == 0)) && [[ $(grep -c 'SCAN PASS' "$out/run.log") == 1 ]] && ! grep -q 'SCAN FAIL' "$out/run.log"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
