#!/usr/bin/env bash
# usage: flow/ooc_units.sh <build-dir> [seed]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: flow/ooc_units.sh <build-dir> [seed]}
seed=${2:-1}
jobs=${OOC_JOBS:-3}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "ooc_units: $tool not found" >&2; exit 1; }
done

core=$root/rtl/core
median_files=("$core/median_pkg.sv" "$core/median_component.sv" "$core/median_select.sv" "$core/median_ooc.sv")
mapfile -t check_files < <("$root/flow/filelist.sh" fpga lib cells/fpga core)

# the median select gets the enable copies that the core gives it
copies=$(sed -n 's/.*localparam int MEDIAN_COPIES *= *\([0-9]\+\).*/\1/p' "$core/refine_core.sv" | head -1)
[ -n "$copies" ] || { echo "ooc_units: MEDIAN_COPIES not found in refine_core.sv" >&2; exit 1; }

echo "ooc_units: median select ($copies enable copies), check with its bank stores, sdram controller, usb fifo port; seed $seed"

# one nextpnr per core, at most OOC_JOBS at once
launch() {
  local unit=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  (
    status=0
    "$@" >"$build/$unit.out" 2>&1 || status=$?
    echo $status >"$build/$unit.status"
  ) &
}

# results of an earlier run must not stand in for a unit that fails to build
rm -f "$build"/*.status
rm -rf "$build"/{median,check,sdram,usb}
launch median env OOC_SLANG_ARGS="-G ENABLE_COPIES=$copies" "$root/flow/ooc.sh" median_ooc "$build/median" 67 "$seed" \
  "${median_files[@]}"
launch check "$root/flow/ooc.sh" check_ooc "$build/check" 67 "$seed" "${check_files[@]}"
launch sdram "$root/tests/unit/mem_smoke/ooc.sh" 167 "$seed" "$build/sdram"
launch usb "$root/flow/usb_port_ooc.sh" "$build/usb" 80 "$seed"
wait

status=0
python3 - "$build" "$root/tests/known_misses.txt" <<'PY' >"$build/summary.txt" || status=$?
import json
import os
import re
import sys

build, known_path = sys.argv[1], sys.argv[2]

# lut targets from the requirement rows, fmax targets a third above the unit clock
units = [
    ("median select", "median", 13000, "one of two sorter units, 26,000 LUTs for both", 67.0),
    ("check and bank stores", "check", 4400, "both round-trip checks", 67.0),
    ("sdram controller", "sdram", 1800, "controller and speed bridge", 167.0),
    ("usb fifo port", "usb", 1500, "host bridge and register bus", 80.0),
]

failures = []

# a miss of a bar passes only while ooc-<unit>-<bar> is listed, and a listed bar that is met fails
listed = {}
for number, line in enumerate(open(known_path), 1):
    line = line.strip()
    if not line or line.startswith("#") or not line.startswith("ooc-"):
        continue
    name, _, reason = line.partition(" ")
    match = re.fullmatch(r"ooc-([a-z]+)-(luts|fmax)", name)
    if not reason.strip() or match is None or match.group(1) not in [u[1] for u in units]:
        failures.append("%s:%d: '%s' is not ooc-<unit>-<luts|fmax> with a reason" % (known_path, number, name))
        continue
    listed[name] = reason.strip()
known = []

print("%-22s %8s %8s %8s %7s %5s %5s %10s %10s  %s" % (
    "unit", "LUT4", "CCU2C", "LUTs", "target", "EBR", "MULT", "Fmax", "target", "result"))
for label, name, lut_target, lut_note, fmax_target in units:
    run = os.path.join(build, name)
    try:
        stat = json.load(open(os.path.join(run, "stat.json")))
        report = json.load(open(os.path.join(run, "report.json")))
        cells = stat["design"]["num_cells_by_type"]
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        failures.append("%s: no result (%s)" % (label, error))
        print("%-22s %s" % (label, "no result"))
        continue
    if not fmax:
        failures.append("%s: no clock in the report" % label)
        continue
    lut4 = int(cells.get("LUT4", 0))
    carry = int(cells.get("CCU2C", 0))
    luts = lut4 + 2 * carry
    ebr = int(cells.get("DP16KD", 0)) + int(cells.get("PDPW16KD", 0))
    multipliers = int(cells.get("MULT18X18D", 0))
    achieved = min(float(entry["achieved"]) for entry in fmax.values())
    missed = {"luts": luts > lut_target, "fmax": achieved < fmax_target}
    problems = []
    waived = []
    for bar, text in (("luts", "LUTs over"), ("fmax", "Fmax under")):
        entry = "ooc-%s-%s" % (name, bar)
        if missed[bar] and entry in listed:
            waived.append(text)
            known.append("KNOWN MISS %s: %s" % (entry, listed[entry]))
        elif missed[bar]:
            problems.append(text)
        elif entry in listed:
            problems.append("%s is listed as a known miss but meets its bar" % entry)
    try:
        status = int(open(os.path.join(build, name + ".status")).read())
    except (OSError, ValueError):
        status = None
    if status is None:
        problems.append("no exit status")
    elif status != 0 and not problems and not waived:
        problems.append("script exit %d" % status)
    if problems:
        failures.append("%s: %s" % (label, ", ".join(problems)))
    result = ["FAIL " + ", ".join(problems)] if problems else []
    result += ["KNOWN MISS " + ", ".join(waived)] if waived else []
    print("%-22s %8d %8d %8d %7d %5d %5d %10.2f %10.2f  %s" % (
        label, lut4, carry, luts, lut_target, ebr, multipliers, achieved, fmax_target,
        "; ".join(result) or "met"))

# the usb port also has its half-cycle paths from the falling-edge TXE_N register
half_cycle = os.path.join(build, "usb", "half_cycle.txt")
try:
    lines = open(half_cycle).read().splitlines()
except OSError:
    lines = []
worst = [line for line in lines if line.startswith("worst path") or line.startswith("endpoints")]
if not worst:
    failures.append("usb fifo port: no half-cycle result")
for line in worst:
    print("usb fifo port, half cycle at 80 MHz: " + line)
failures += ["usb fifo port: " + line[6:] for line in lines if line.startswith("FAIL: ")]

print("LUTs count a CCU2C as two LUT positions. LUT targets: median select half of the")
print("sorter row, check both round-trip checks, sdram the controller and speed bridge row,")
print("usb fifo port the host bridge and register bus row.")
for line in known:
    print(line)
for failure in failures:
    print("FAIL: " + failure)
sys.exit(1 if failures else 0)
PY
cat "$build/summary.txt"
for unit in median check sdram usb; do
  echo "$unit: exit $(cat "$build/$unit.status" 2>/dev/null || echo none), log $build/$unit.out"
done
[ $status -eq 0 ] || { echo "ooc_units: FAILED" >&2; exit 1; }
echo "ooc_units: passed"
