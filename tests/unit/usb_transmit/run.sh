#!/usr/bin/env bash
# usage: tests/unit/usb_transmit/run.sh [--plants] [--seed=N]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/tests/unit-usb_transmit
plants=0
seed=--seed=1
for argument in "$@"; do
  case "$argument" in
    --plants) plants=1 ;;
    --seed=*) seed=$argument ;;
    *) echo "usb_transmit: unknown option $argument"; echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
mkdir -p "$build"

for tool in verilator g++; do
  command -v $tool >/dev/null || { echo "usb_transmit: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

mapfile -t sources < <("$root/flow/filelist.sh" fpga lib cells/fpga host)
if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module transmit_bench \
    --no-timing --x-assign unique --x-initial unique -CFLAGS "-O2 -std=c++17 -I$root/tests/common" \
    --Mdir "$build/obj" -o transmit_test "$root"/sim/*.sv "${sources[@]}" \
    "$here/transmit_bench.sv" "$here/transmit_test.cpp" >"$build/verilator.log" 2>&1; then
  grep -E '%Error|error:' "$build/verilator.log" | head -10
  echo "build failed, see $build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run <log> <options...>: the testbench, which must end with its count
run() {
  local log=$1
  shift
  "$build/obj/transmit_test" "$@" +verilator+rand+reset+2 >"$log" 2>&1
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

# TXE_N of the edge before must lose, repeat or reorder bytes
run "$build/plant.log" "$seed" --plant
status=$?
if [ $status -eq 1 ]; then
  echo "plant: caught, $(tail -n 1 "$build/plant.log")"
  grep -m 3 '^FAIL' "$build/plant.log"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "plant: missed (exit $status), see $build/plant.log"
echo "0 passed, 1 failed"
exit 1
