#!/usr/bin/env bash
# usage: flow/pnr_top.sh [seed] [build-dir]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
build=${2:-$root/build/top}
run=$build/pnr_seed$seed
lpf=${LPF:-$root/constraints/flowref.lpf}
# FLOORPLAN=flow/floorplan.py places the SDRAM logic in its region
floorplan=${FLOORPLAN:-}
mkdir -p "$run"

for tool in nextpnr-ecp5 ecppack python3; do
  command -v $tool >/dev/null || { echo "pnr_top: $tool not found" >&2; exit 1; }
done
[ -s "$build/flowref_top.json" ] || { echo "pnr_top: no $build/flowref_top.json, run flow/synth_top.sh first" >&2; exit 1; }

# REPORT_ONLY=1 makes the table again from the log and report of a finished run
status=0
if [ "${REPORT_ONLY:-0}" = 1 ]; then
  [ -s "$run/pnr.log" ] || { echo "pnr_top: no $run/pnr.log to report" >&2; exit 1; }
  grep -q "Program finished normally" "$run/pnr.log" || status=1
elif [ "${ROUTE_TIMING:-1}" = 1 ]; then
  echo "pnr_top: nextpnr-ecp5 place and route, seed $seed"
  PLACEMENT_DUMP=$run/placed.json HALF_CYCLE_MHZ=60 HALF_CYCLE_REPORT=$run/half_cycle.txt \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$build/flowref_top.json" \
    --lpf "$lpf" \
    --placer "${PLACER:-static}" \
    --router "${ROUTER:-router1}" \
    --seed "$seed" \
    ${PNR_OPTIONS:-} \
    ${floorplan:+--pre-place "$floorplan"} \
    --pre-route "$root/flow/placement_dump.py" \
    --post-route "$root/flow/half_cycle_check.py" \
    --report "$run/report.json" \
    --sdf "$run/flowref_top.sdf" \
    --write "$run/routed.json" \
    --textcfg "$run/flowref_top.config" \
    -l "$run/pnr.log" >/dev/null 2>&1 || status=$?
else
  # Placement stays timing-driven, and routing runs in a second nextpnr
  # without it. router1 scales its rip-up cost by one minus the criticality,
  # down to a twentieth, so while clocks miss, many critical arcs rip up
  # each other and the last congested arcs take hours.
  echo "pnr_top: nextpnr-ecp5 place, then route without timing weights, seed $seed"
  PLACEMENT_DUMP=$run/placed.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$build/flowref_top.json" \
    --lpf "$lpf" \
    --placer "${PLACER:-static}" \
    --seed "$seed" \
    ${PNR_OPTIONS:-} \
    ${floorplan:+--pre-place "$floorplan"} \
    --pre-route "$root/flow/placement_dump.py" \
    --no-route \
    --write "$run/placed_design.json" \
    -l "$run/place.log" >/dev/null 2>&1 || status=$?
  [ $status -eq 0 ] || { grep -E "ERROR" "$run/place.log" | head -5 >&2; echo "pnr_top: placement FAILED" >&2; exit 1; }
  HALF_CYCLE_MHZ=60 HALF_CYCLE_REPORT=$run/half_cycle.txt \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$run/placed_design.json" \
    --lpf "$lpf" \
    --no-pack --no-place --no-tmdriv \
    --router "${ROUTER:-router1}" \
    --seed "$seed" \
    --pre-route "$root/flow/route_clocks.py" \
    --post-route "$root/flow/half_cycle_check.py" \
    --report "$run/report.json" \
    --sdf "$run/flowref_top.sdf" \
    --write "$run/routed.json" \
    --textcfg "$run/flowref_top.config" \
    -l "$run/pnr.log" >/dev/null 2>&1 || status=$?
fi

# nextpnr exits with an error when a clock misses, after it has routed and
# written its report, so the table below is still made and then fails
if [ $status -ne 0 ]; then
  grep -E "ERROR|FAIL" "$run/pnr.log" | head -20 >&2 || true
  if ! grep -q "Routing complete" "$run/pnr.log" || [ ! -s "$run/report.json" ]; then
    echo "pnr_top: nextpnr FAILED (exit $status)" >&2
    exit 1
  fi
  echo "pnr_top: nextpnr exit $status after routing, timing table follows" >&2
fi

python3 - "$run/report.json" "$run/pnr.log" "$run/flowref_top.config" "$run/half_cycle.txt" <<'PY' | tee "$run/summary.txt"
import json
import re
import sys

report_path, log_path, config_path, half_cycle_path = sys.argv[1:5]
clocks = {"clk_mem": 125.0, "clk_sys": 62.5, "clk_core": 50.0, "clk_pix": 71.0, "clk_usb": 60.0}
failures = []

report = json.load(open(report_path))
achieved = {}
for name, entry in report.get("fmax", {}).items():
    achieved[name.replace("$glbnet$", "")] = entry

print("%-10s %10s %10s  %s" % ("clock", "target", "Fmax", "result"))
for clock, target in clocks.items():
    entry = achieved.get(clock)
    if entry is None:
        failures.append("no Fmax reported for %s" % clock)
        print("%-10s %10.2f %10s  MISSING" % (clock, target, "-"))
        continue
    passed = entry["achieved"] > entry["constraint"] and abs(entry["constraint"] - target) < 0.01
    if not passed:
        failures.append("%s at %.2f MHz against %.2f MHz" % (clock, entry["achieved"], entry["constraint"]))
    print("%-10s %10.2f %10.2f  %s" % (clock, entry["constraint"], entry["achieved"], "PASS" if passed else "FAIL"))
for clock in sorted(set(achieved) - set(clocks)):
    failures.append("unexpected clock %s in the report" % clock)

log = open(log_path).read()
if "Max frequency for clock" not in log:
    failures.append("the log has no Fmax section")

# nextpnr prints hold paths only when one fails
hold = re.findall(r"(\d+) Hold/min time violations", log)
hold_count = max((int(n) for n in hold), default=0)
slacks = [float(s) for s in re.findall(r"Hold/min time violation for .*?slack[^-\d]*(-?[\d.]+)", log)]
if hold_count:
    worst = min(slacks) if slacks else float("nan")
    failures.append("%d hold violations, worst slack %.3f ns" % (hold_count, worst))
    print("hold: %d violations, worst slack %.3f ns" % (hold_count, worst))
else:
    print("hold: no violations reported")

# the last timing report is the routed one
routed = log[log.rfind("Max frequency for clock"):]
# a crossing path must arrive within one period of the clock that samples it
print("crossings, longest routed path against the destination period:")
for start, end, delay in re.findall(r"Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", routed):
    start, end = start.replace("$glbnet$", ""), end.replace("$glbnet$", "")
    destination = end.replace("posedge ", "").replace("negedge ", "")
    if destination in clocks and start != "<async>":
        bound = 1000.0 / clocks[destination]
        verdict = "PASS" if float(delay) < bound else "FAIL"
        if verdict == "FAIL":
            failures.append("crossing %s -> %s at %s ns exceeds %.2f ns" % (start, end, delay, bound))
        print("  %-20s -> %-20s %7s ns  bound %6.2f ns  %s" % (start, end, delay, bound, verdict))
    else:
        print("  %-20s -> %-20s %7s ns  (pin path)" % (start, end, delay))

# nextpnr times the falling-edge TXE_N register as if it ran on the rising edge
try:
    half_cycle = open(half_cycle_path).read().splitlines()
except OSError:
    half_cycle = []
if not any(line.startswith("worst path") for line in half_cycle):
    failures.append("no half-cycle result from flow/half_cycle_check.py")
for line in half_cycle:
    if line.startswith("FAIL: "):
        failures.append(line[6:])
    elif not line.startswith("  through"):
        print("half cycle: " + line)

config = open(config_path).read()
for port in ("MASTER_SPI_PORT", "SLAVE_SPI_PORT", "SLAVE_PARALLEL_PORT"):
    if not re.search(r"enum: SYSCONFIG\.%s DISABLE" % port, config):
        failures.append("SYSCONFIG %s is not disabled in the bitstream configuration" % port)

for failure in failures:
    print("FAIL: " + failure)
sys.exit(1 if failures else 0)
PY
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "pnr_top: timing or configuration check FAILED" >&2; exit 1; }

ecppack --input "$run/flowref_top.config" --bit "$run/flowref_top.bit"
echo "pnr_top: seed $seed met every clock, bitstream $run/flowref_top.bit"
