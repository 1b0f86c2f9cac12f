#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: flow/ooc.sh <top> <build-dir> <freq-MHz> <seed> <files...>" >&2
  exit 2
fi
top=$1
build=$2
freq=$3
seed=$4
shift 4
mkdir -p "$build"

# synthesis
# OOC_SLANG_ARGS passes extra read_slang options, such as -G NAME=VALUE
flow=$(cd "$(dirname "$0")" && pwd)
yosys -q -l "$build/yosys.log" -p "
  read_slang ${OOC_SLANG_ARGS:-} $*
  synth_ecp5 -nowidelut -top $top -run begin:map_gates
  techmap -map $flow/ecp5_carry_map.v
  synth_ecp5 -nowidelut -top $top -run map_gates: -json $build/${top}_synth.json
  tee -q -o $build/stat.json stat -json
"
python3 "$flow/carry_trim.py" "$build/${top}_synth.json" "$build/$top.json"

# place and route
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq "$freq" --seed "$seed" --threads 1 \
  --json "$build/$top.json" --write "$build/routed.json" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet

python3 "$(dirname "$0")/ooc_summary.py" "$build/stat.json" "$build/report.json" "$freq" | tee "$build/summary.txt"
