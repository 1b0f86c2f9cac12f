#!/usr/bin/env bash
# usage: tests/unit/trace_stalls/run.sh [--plants] [--seed=N]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/tests/unit-trace_stalls
plants=0
seed=--seed=1
for argument in "$@"; do
  case "$argument" in
    --plants) plants=1 ;;
    --seed=*) seed=$argument ;;
    *) echo "trace_stalls: unknown option $argument"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
mkdir -p "$build"

for tool in verilator g++; do
  command -v $tool >/dev/null || { echo "trace_stalls: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# the FPGA view with a 16-bit timestamp, so that wrap markers come within the run
if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module stalls_bench \
    -GTIMESTAMP_BITS=16 --x-assign unique --x-initial unique \
    -CFLAGS "-O2 -std=c++17 -I$root/tests/common -DTIMESTAMP_BITS=16" \
    --Mdir "$build/obj" -o stalls_test \
    "$root/sim/ecp5_ram_models.sv" "$root/rtl/cells/fpga/cell_ram_sdp_512x72.sv" \
    "$root/rtl/trace/trace_pkg.sv" "$root/rtl/trace/trace_stalls.sv" "$root/rtl/trace/trace_unit.sv" \
    "$here/stalls_bench.sv" "$here/stalls_test.cpp" >"$build/verilator.log" 2>&1; then
  grep -E '%Error|error:' "$build/verilator.log" | head -10
  echo "build failed, see $build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run <log> <options...>: the testbench, which must end with its count
run() {
  local log=$1
  shift
  "$build/obj/stalls_test" "$@" +verilator+rand+reset+2 >"$log" 2>&1
  local status=$?
  if ! tail -n 1 "$log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "no result line (exit $status), see $log"
    return 2
  fi
  return $status
}

if [ $plants -eq 0 ]; then
  run "$build/run.log" "$seed"
  status=$?
  cat "$build/run.log"
  [ $status -eq 2 ] && echo "0 passed, 1 failed"
  [ $status -eq 0 ]
  exit $?
fi

# each plant changes what the former sees and must fail the testbench:
# 1 M - 1 in place of M, 2 the stall level a cycle late, 4 M a cycle late
passed=0
failed=0
for plant in 1 2 4; do
  run "$build/plant-$plant.log" "$seed" --plant=$plant
  status=$?
  if [ $status -eq 1 ]; then
    echo "plant $plant: caught, $(tail -n 1 "$build/plant-$plant.log")"
    grep -m 2 '^FAIL' "$build/plant-$plant.log"
    passed=$((passed + 1))
  else
    echo "plant $plant: missed (exit $status), see $build/plant-$plant.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
