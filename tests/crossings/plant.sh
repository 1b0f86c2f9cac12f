#!/usr/bin/env bash
# usage: tests/crossings/plant.sh <build-dir> [--routed <seed>]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: tests/crossings/plant.sh <build-dir> [--routed <seed>]"
build=${1:?$usage}
shift
seed=
if [ $# -gt 0 ]; then
  [ "$1" = --routed ] && [ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
  seed=$2
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)
tree=$build/tree
run=$build/pnr_seed$seed

for tool in patch python3; do
  command -v $tool >/dev/null || { echo "crossing plant: $tool not found" >&2; exit 1; }
done

# REPORT_ONLY=1 judges the finished synthesis or routed run again with the current report
if [ "${REPORT_ONLY:-0}" != 1 ]; then
  # planted copy of the sources
  rm -rf "$tree"
  mkdir -p "$tree"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$tree" -xf -
  patch -d "$tree" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
    <"$root/tests/crossings/raw_levels.patch" || { echo "crossing plant: the plant does not apply to rtl/" >&2; exit 1; }
  for file in rtl/display/display_unit.sv rtl/sys/core_control.sv; do
    grep -q "planted_capture <= planted_level;" "$tree/$file" || { echo "crossing plant: no plant in $file" >&2; exit 1; }
  done

  echo "crossing plant: synthesis of the planted copy"
  "$tree/flow/synth_top.sh" "$build" >"$build/synth.out" 2>&1 || {
    tail -20 "$build/synth.out" >&2; echo "crossing plant: synthesis FAILED, so the report could not run" >&2; exit 1; }

  if [ -n "$seed" ]; then
    echo "crossing plant: place and route of the planted copy, seed $seed"
    status=0
    "$tree/flow/pnr_top.sh" "$seed" "$build" >"$build/pnr.out" 2>&1 || status=$?
    tail -20 "$build/pnr.out"
    [ $status -eq 0 ] || echo "crossing plant: pnr_top.sh exit $status"
  fi
fi

# a missed clock stops pnr_top.sh after routing, and the routed netlist is still reported
if [ -n "$seed" ]; then
  grep -q "Routing complete" "$run/pnr.log" 2>/dev/null && [ -s "$run/routed.json" ] && [ -s "$run/flowref_top.sdf" ] || {
    echo "crossing plant: no routed netlist and SDF in $run, so the report could not run" >&2; exit 1; }
  mode=routed
  report=(--seed "$seed")
else
  [ -s "$build/flowref_top.json" ] || { echo "crossing plant: no $build/flowref_top.json, so the report could not run" >&2; exit 1; }
  mode=netlist
  report=(--netlist)
fi

# the report reads the planted sources, so the current report runs inside the copy
echo "crossing plant: flow/crossing_report.py ${report[*]}"
[ -d "$tree/flow" ] || { echo "crossing plant: no planted copy in $tree, so the report could not run" >&2; exit 1; }
cp "$root/flow/crossing_report.py" "$root/flow/clock_targets.py" "$root/flow/rst_table.py" "$tree/flow/"
cp "$root/doc/crossings.rst" "$tree/doc/"
status=0
"$tree/flow/crossing_report.py" "$build" "${report[@]}" >"$build/crossings.txt" 2>"$build/crossings.err" || status=$?
python3 "$root/tests/crossings/plant_verdict.py" "$mode" "$status" "$build/crossings.txt" "$build/crossings.err" \
  "$root/tests/known_misses.txt"
