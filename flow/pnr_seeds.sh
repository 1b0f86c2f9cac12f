#!/usr/bin/env bash
# usage: flow/pnr_seeds.sh <build-dir> <committed-seed> <seed> <seed> <seed>
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: flow/pnr_seeds.sh <build-dir> <committed-seed> <seed> <seed> <seed>}
shift
seeds=("$@")
[ ${#seeds[@]} -eq 4 ] || { echo "pnr_seeds: give the committed seed and three others" >&2; exit 2; }
jobs=${PNR_JOBS:-${#seeds[@]}}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "pnr_seeds: $tool not found" >&2; exit 1; }
done

rm -f "$build/release_seed.txt" "$build/seeds_summary.txt"

# REPORT_ONLY=1 makes every table again from the finished runs
[ "${REPORT_ONLY:-0}" = 1 ] || "$root/flow/synth_top.sh" "$build"
printf '%s\n' "${seeds[@]}" >"$build/seeds.txt"

# one nextpnr per seed on one core, at most PNR_JOBS at once
echo "pnr_seeds: seeds ${seeds[*]}, $jobs at a time"
pids=()
for seed in "${seeds[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  mkdir -p "$build/pnr_seed$seed"
  rm -f "$build/pnr_seed$seed/exit_status"
  (
    status=0
    "$root/flow/pnr_top.sh" "$seed" "$build" >"$build/seed$seed.out" 2>&1 || status=$?
    echo $status >"$build/pnr_seed$seed/exit_status"
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

status=0
python3 "$root/flow/pnr_summary.py" ${LPF:+--lpf "$LPF"} seeds "$build" "${seeds[@]}" >"$build/seeds_summary.txt" || status=$?
cat "$build/seeds_summary.txt"
[ $status -eq 0 ] || { echo "pnr_seeds: FAILED" >&2; exit 1; }
echo "pnr_seeds: passed"
