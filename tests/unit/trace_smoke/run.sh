#!/usr/bin/env bash
# usage: tests/unit/trace_smoke/run.sh [--plants] [--seed=N]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${TRACE_SMOKE_BUILD:-$root/build/trace/smoke}
plants=0
seed=--seed=1
for argument in "$@"; do
  case "$argument" in
    --plants) plants=1 ;;
    --seed=*) seed=$argument ;;
    *) echo "trace_smoke: unknown option $argument"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
mkdir -p "$build"

passed=0
failed=0

for tool in verilator g++ python3; do
  command -v $tool >/dev/null || { echo "trace_smoke: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# build <name> <view> <timestamp-bits> <trace-rtl-dir>
build() {
  local name=$1 view=$2 bits=$3 rtl=$4
  local models=()
  [ "$view" = fpga ] && models=("$root/sim/ecp5_ram_models.sv")
  verilator --cc --exe --build -j 2 -O2 -Wall -Wno-fatal --top-module trace_unit \
    -GTIMESTAMP_BITS=$bits --x-assign unique --x-initial unique \
    -CFLAGS "-O2 -std=c++17 -I$root/tests/common -DTIMESTAMP_BITS=$bits" \
    --Mdir "$build/$name" -o trace_smoke \
    "${models[@]}" "$root/rtl/cells/$view/cell_ram_sdp_512x72.sv" \
    "$rtl/trace_pkg.sv" "$rtl/trace_unit.sv" "$here/trace_smoke.cpp" >"$build/$name.log" 2>&1
}

# run <name>: adds the testbench counts, returns its exit status
run() {
  local name=$1
  "$build/$name/trace_smoke" "$seed" +verilator+rand+reset+2 >"$build/$name-run.log" 2>&1
  local status=$?
  local line
  line=$(tail -n 1 "$build/$name-run.log")
  if ! echo "$line" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "$name: no result line (exit $status)"
    failed=$((failed + 1))
    return 1
  fi
  set -- $line
  passed=$((passed + $1))
  failed=$((failed + $3))
  [ $status -eq 0 ] && [ "$3" -eq 0 ]
}

# fpga view with the full timestamp, asic view with a 16-bit one so that the
# wrap markers appear within the run
for variant in "fpga fpga 32" "asic asic 16"; do
  set -- $variant
  if ! build "$1" "$2" "$3" "$root/rtl/trace"; then
    echo "$1: build failed, see $build/$1.log"
    failed=$((failed + 1))
    continue
  fi
  run "$1"
  echo "$1 view, timestamp $3 bits:"
  grep -E '^(FAIL|trace_smoke|[a-z ]+:)' "$build/$1-run.log" | head -30
  tail -n 1 "$build/$1-run.log"
done

# every planted fault must make the testbench fail
plant() {
  local name=$1 from=$2 to=$3
  local copy=$build/plant-$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root/rtl/trace/trace_pkg.sv" "$root/rtl/trace/trace_unit.sv" "$copy/"
  if ! python3 - "$copy/trace_unit.sv" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"plant: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "plant $name: not applied"
    failed=$((failed + 1))
    return
  fi
  if ! build "plant-$name/obj" fpga 32 "$copy"; then
    echo "plant $name: build failed, see $build/plant-$name/obj.log"
    failed=$((failed + 1))
    return
  fi
  local saved_passed=$passed saved_failed=$failed
  if run "plant-$name/obj"; then
    passed=$saved_passed failed=$((saved_failed + 1))
    echo "plant $name: missed"
  else
    passed=$((saved_passed + 1)) failed=$saved_failed
    echo "plant $name: caught"
    grep -m 2 '^FAIL' "$build/plant-$name/obj-run.log"
  fi
}

if [ $plants -eq 1 ]; then
  plant reuse "assign load      = recording ? capture_valid & (~busy | served) : '0;" \
    "assign load      = recording ? capture_valid & ~busy : '0;"
  plant post "post_remaining  <= 12'(DEPTH - 1) - pretrigger_depth;" \
    "post_remaining  <= 12'(DEPTH - 2) - pretrigger_depth;"
  plant interval "sample_count <= sample_tick ? sample_interval - 1'b1 : sample_count - 1'b1;" \
    "sample_count <= sample_tick ? sample_interval : sample_count - 1'b1;"
  plant fetch "if (fetch_count == 2'd2) begin" "if (fetch_count == 2'd1) begin"
  plant order "head_mask <= next_mask;" "head_mask <= load;"
  plant minimum "stall_minimum    <= STALL_MINIMUM_RESET;" "stall_minimum    <= 16'd0;"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
