#!/bin/bash
# usage: tests/unit/mem/run.sh [--view asic|fpga] [--plants] [testbench options]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
view=fpga
plants=0
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --view) view=$2; shift 2 ;;
        --plants) plants=1; shift ;;
        *) extra+=("$1"); shift ;;
    esac
done
case "$view" in asic|fpga) ;; *) echo "unknown view $view"; echo "0 passed, 1 failed"; exit 1 ;; esac

build=$root/build/tests/unit-mem-$view
mkdir -p "$build"

mapfile -t sources < <("$root/flow/filelist.sh" "$view" lib "cells/$view" mem)
if ! verilator --cc --exe --build -j 2 --top-module mem_system -Mdir "$build/obj" \
        -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique --x-initial-edge \
        -CFLAGS "-O2 -std=c++17 -I$root/tests/common -I$root/tests/top" \
        -o "$build/mem_tb" "$root"/sim/*.sv "${sources[@]}" \
        "$root/tests/unit/mem/mem_tb.cpp" "$root/tests/top/sdram_model.cpp" \
        >"$build/verilator.log" 2>&1; then
    grep -E '%Error|error:' "$build/verilator.log" | head -10
    echo "build failed, see $build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
fi

if [ $plants -eq 0 ]; then
    "$build/mem_tb" "${extra[@]}" +verilator+rand+reset+2 >"$build/mem_tb.log" 2>&1
    status=$?
    cat "$build/mem_tb.log"
    line=$(tail -n 1 "$build/mem_tb.log")
    if ! echo "$line" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        echo "testbench ended without its result line (exit $status)"
        echo "0 passed, 1 failed"
        exit 1
    fi
    [ $status -eq 0 ]
    exit $?
fi

# every planted fault must fail a check, named by test and line, that the unplanted run passes
passed=0
failed=0
"$build/mem_tb" --cycles 20000 "${extra[@]}" +verilator+rand+reset+2 >"$build/plant-none.log" 2>&1
baseline=$(tail -n 1 "$build/plant-none.log" | sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$/\1/p')
if [ -z "$baseline" ]; then
    echo "unplanted run ended without its result line"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "unplanted run: $(tail -n 1 "$build/plant-none.log")"
failures() { grep -E '^FAIL' "$1" | sed -E 's/^FAIL ([^:]*):.*\(([^()]*)\)$/\1 \2/' | sort -u; }
failures "$build/plant-none.log" >"$build/plant-none.failures"
for plant in data stray order priority refresh efficiency lost; do
    "$build/mem_tb" --plant $plant --cycles 20000 "${extra[@]}" +verilator+rand+reset+2 \
        >"$build/plant-$plant.log" 2>&1
    status=$?
    fresh=$(failures "$build/plant-$plant.log" | comm -23 - "$build/plant-none.failures")
    if [ $status -ne 0 ] && tail -n 1 "$build/plant-$plant.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' \
            && [ -n "$fresh" ]; then
        echo "plant $plant: caught by $(echo "$fresh" | head -n 1)"
        passed=$((passed + 1))
    else
        echo "plant $plant: missed (exit $status), see $build/plant-$plant.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
