#!/bin/bash
# usage: tests/unit/dma/run.sh [--view asic|fpga] [--build DIR] [--plants] [testbench options]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
view=fpga
plants=0
build=
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --view) view=$2; shift 2 ;;
        --plants) plants=1; shift ;;
        --build) build=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
        *) extra+=("$1"); shift ;;
    esac
done
case "$view" in asic|fpga) ;; *) echo "unknown view $view"; echo "0 passed, 1 failed"; exit 1 ;; esac

[ -n "$build" ] || build=$root/build/tests/unit-dma-$view
mkdir -p "$build"

# bench DIR SOURCES...: the testbench built into DIR
bench() {
    local dir=$1
    shift
    verilator --cc --exe --build -j 2 --top-module dma_engine -Mdir "$dir/obj" \
        -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique \
        -CFLAGS "-O2 -std=c++17 -I$root/tests/common " \
        -o "$dir/dma_tb" "$root/tests/unit/dma/dma_tb.vlt" "$root"/sim/*.sv "$@" \
        "$root/tests/unit/dma/dma_tb.cpp" \
        >"$dir/verilator.log" 2>&1
}

mapfile -t sources < <("$root/flow/filelist.sh" "$view" lib "cells/$view" dma)
if ! bench "$build" "${sources[@]}"; then
    grep -E '%Error|error:' "$build/verilator.log" | head -10
    echo "build failed, see $build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
fi

if [ $plants -eq 0 ]; then
    "$build/dma_tb" "${extra[@]}" +verilator+rand+reset+2 >"$build/dma_tb.log" 2>&1
    status=$?
    cat "$build/dma_tb.log"
    line=$(tail -n 1 "$build/dma_tb.log")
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
"$build/dma_tb" "${extra[@]}" +verilator+rand+reset+2 >"$build/plant-none.log" 2>&1
baseline=$(tail -n 1 "$build/plant-none.log" | sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$/\1/p')
if [ -z "$baseline" ]; then
    echo "unplanted run ended without its result line"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "unplanted run: $(tail -n 1 "$build/plant-none.log")"
failures() { grep -E '^FAIL' "$1" | sed -E 's/^FAIL ([^:]*):.*\(([^()]*)\)$/\1 \2/' | sort -u; }
failures "$build/plant-none.log" >"$build/plant-none.failures"

# judge PLANT STATUS: caught when the run fails with its result line and a check the unplanted run passes
judge() {
    local fresh
    fresh=$(failures "$build/plant-$1.log" | comm -23 - "$build/plant-none.failures")
    if [ "$2" -ne 0 ] && tail -n 1 "$build/plant-$1.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' \
            && [ -n "$fresh" ]; then
        echo "plant $1: caught by $(echo "$fresh" | head -n 1)"
        passed=$((passed + 1))
    else
        echo "plant $1: missed (exit $2), see $build/plant-$1.log"
        failed=$((failed + 1))
    fi
}

for plant in stream burst token status waiting release gap range hold; do
    "$build/dma_tb" --plant $plant "${extra[@]}" +verilator+rand+reset+2 \
        >"$build/plant-$plant.log" 2>&1
    judge $plant $?
done

# the rewind takes the frame head from the oldest entry of the ring instead of the entry after the
# frames covered by a pair, so it restarts one frame early
plant=rewind
plant_rtl=$build/plant-$plant
mkdir -p "$plant_rtl"
sed 's/^            ns.fetch_pointer = s4.held\[ns.frame_base + ns.events\[1:0\]\];$/            ns.fetch_pointer = s4.held[ns.frame_base];/' \
    "$root/rtl/dma/dma_processor.sv" >"$plant_rtl/dma_processor.sv"
plant_sources=()
for source in "${sources[@]}"; do
    case "$source" in */rtl/dma/dma_processor.sv) source=$plant_rtl/dma_processor.sv ;; esac
    plant_sources+=("$source")
done
if ! grep -q 'ns.fetch_pointer = s4.held\[ns.frame_base\];' "$plant_rtl/dma_processor.sv"; then
    echo "plant $plant: line not found in rtl/dma/dma_processor.sv"
    failed=$((failed + 1))
elif ! bench "$plant_rtl" "${plant_sources[@]}"; then
    echo "plant $plant: build failed, see $plant_rtl/verilator.log"
    failed=$((failed + 1))
else
    "$plant_rtl/dma_tb" "${extra[@]}" +verilator+rand+reset+2 >"$build/plant-$plant.log" 2>&1
    judge $plant $?
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
