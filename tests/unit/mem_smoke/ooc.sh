#!/usr/bin/env bash
# usage: tests/unit/mem_smoke/ooc.sh [freq-MHz] [seed] [build-dir]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
freq=${1:-167}
seed=${2:-1}
build=${3:-$root/build/mem/ooc-$freq-seed$seed}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "mem ooc: $tool not found" >&2; exit 1; }
done

# The I/O registers of the phy cannot be placed without pads, so the
# controller is timed alone and the phy is checked in the top-level run.
yosys -q -l "$build/yosys.log" -p "read_slang $root/rtl/mem/sdram_controller.sv; synth_ecp5 -nowidelut -top sdram_controller -json $build/sdram_controller.json; tee -q -o $build/stat.json stat -json"

rm -f "$build/report.json" "$build/routed.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq "$freq" --seed "$seed" --threads 1 \
  --json "$build/sdram_controller.json" --write "$build/routed.json" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet || true

python3 "$root/flow/ooc_summary.py" "$build/stat.json" "$build/report.json" "$freq" | tee "$build/summary.txt"
