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

for tool in nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "pnr_top: $tool not found" >&2; exit 1; }
done
[ -s "$build/flowref_top.json" ] || { echo "pnr_top: no $build/flowref_top.json, run flow/synth_top.sh first" >&2; exit 1; }
usb_mhz=$(python3 "$root/flow/clock_targets.py" "$lpf" clk_usb)

device=(--85k --package CABGA381 --speed 8)
placement=(--placer "${PLACER:-static}" --seed "$seed" --threads 1 ${PNR_OPTIONS:-}
           ${floorplan:+--pre-place "$floorplan"} --pre-route "$root/flow/placement_dump.py")
results=(--report "$run/report.json" --sdf "$run/flowref_top.sdf" --write "$run/routed.json"
         --textcfg "$run/flowref_top.config" -l "$run/pnr.log")

# REPORT_ONLY=1 makes the table again from the log and report of a finished run
status=0
if [ "${REPORT_ONLY:-0}" = 1 ]; then
  [ -s "$run/pnr.log" ] || { echo "pnr_top: no $run/pnr.log to report" >&2; exit 1; }
  grep -q "Program finished normally" "$run/pnr.log" || status=1
else
  # a run that stops early must not leave the results of an earlier one
  rm -f "$run"/{report.json,flowref_top.sdf,routed.json,flowref_top.config,pnr.log,place.log} \
        "$run"/{placed.json,placed_design.json,half_cycle.txt,summary.txt}
  export PLACEMENT_DUMP=$run/placed.json HALF_CYCLE_MHZ=$usb_mhz HALF_CYCLE_REPORT=$run/half_cycle.txt
  if [ "${ROUTE_TIMING:-1}" = 1 ]; then
    echo "pnr_top: nextpnr-ecp5 place and route, seed $seed"
    nextpnr-ecp5 "${device[@]}" --json "$build/flowref_top.json" --lpf "$lpf" \
      "${placement[@]}" \
      --router "${ROUTER:-router1}" \
      --post-route "$root/flow/half_cycle_check.py" \
      "${results[@]}" >/dev/null 2>&1 || status=$?
  else
    # Placement stays timing-driven, and routing runs in a second nextpnr
    # without it. router1 scales its rip-up cost by one minus the criticality,
    # down to a twentieth, so while clocks miss, many critical arcs rip up
    # each other and the last congested arcs take hours.
    echo "pnr_top: nextpnr-ecp5 place, then route without timing weights, seed $seed"
    nextpnr-ecp5 "${device[@]}" --json "$build/flowref_top.json" --lpf "$lpf" \
      "${placement[@]}" \
      --no-route \
      --write "$run/placed_design.json" \
      -l "$run/place.log" >/dev/null 2>&1 || status=$?
    [ $status -eq 0 ] || { grep -E "ERROR" "$run/place.log" | head -5 >&2; echo "pnr_top: placement FAILED" >&2; exit 1; }
    ROUTE_CLOCKS_LPF=$lpf \
    nextpnr-ecp5 "${device[@]}" --json "$run/placed_design.json" --lpf "$lpf" \
      --no-pack --no-place --no-tmdriv \
      --router "${ROUTER:-router1}" \
      --seed "$seed" \
      --pre-route "$root/flow/route_clocks.py" \
      --post-route "$root/flow/half_cycle_check.py" \
      "${results[@]}" >/dev/null 2>&1 || status=$?
  fi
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

status=0
python3 "$root/flow/pnr_summary.py" --lpf "$lpf" seed "$run" >"$run/summary.txt" || status=$?
cat "$run/summary.txt"
[ $status -eq 0 ] || { echo "pnr_top: timing or configuration check FAILED" >&2; exit 1; }
echo "pnr_top: seed $seed met every clock, flow/pack_bitstream.sh packs it"
