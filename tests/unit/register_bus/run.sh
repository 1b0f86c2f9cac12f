#!/bin/bash
# usage: tests/unit/register_bus/run.sh [--view asic|fpga] [--plants]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/register_bus
view=fpga
plants=0
while [ $# -gt 0 ]; do
    case "$1" in
        --view) view=$2; shift 2 ;;
        --plants) plants=1; shift ;;
        *) echo "unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
done
case "$view" in asic|fpga) ;; *) echo "unknown view $view"; echo "0 passed, 1 failed"; exit 1 ;; esac

build=$root/build/tests/unit-register_bus-$view
mkdir -p "$build"

# bench DIR SOURCES...: the testbench built into DIR
bench() {
    local dir=$1
    shift
    verilator --cc --exe --build -j 2 --top-module register_bus_unit -Mdir "$dir/obj" \
        -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique \
        -CFLAGS "-O2 -std=c++17 -I$root/tests/common" \
        -o "$dir/register_bus_tb" "$root"/sim/*.sv "$@" "$here/register_bus_unit.sv" "$here/register_bus_tb.cpp" \
        >"$dir/verilator.log" 2>&1
}

mapfile -t sources < <("$root/flow/filelist.sh" "$view" lib "cells/$view" dma display trace host)
if ! bench "$build" "${sources[@]}"; then
    grep -E '%Error|error:' "$build/verilator.log" | head -10
    echo "build failed, see $build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
fi

if [ $plants -eq 0 ]; then
    "$build/register_bus_tb" +verilator+rand+reset+2 >"$build/register_bus_tb.log" 2>&1
    status=$?
    cat "$build/register_bus_tb.log"
    if ! tail -n 1 "$build/register_bus_tb.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        echo "testbench ended without its result line (exit $status)"
        echo "0 passed, 1 failed"
        exit 1
    fi
    [ $status -eq 0 ]
    exit $?
fi

# each plant rewrites one line of a copy of the RTL and must fail the bench
passed=0
failed=0
plant() {
    local name=$1 file=$2 from=$3 to=$4
    local dir=$build/plant-$name
    mkdir -p "$dir"
    local copy=$dir/$(basename "$file")
    if ! python3 - "$root/$file" "$copy" "$from" "$to" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"plant: '{old}' found {text.count(old)} times")
open(target, "w").write(text.replace(old, new))
PY
    then
        echo "plant $name: line not found in $file"
        failed=$((failed + 1))
        return
    fi
    local planted=()
    for source in "${sources[@]}"; do
        [ "$source" = "$root/$file" ] && source=$copy
        planted+=("$source")
    done
    if ! bench "$dir" "${planted[@]}"; then
        echo "plant $name: build failed, see $dir/verilator.log"
        failed=$((failed + 1))
        return
    fi
    "$dir/register_bus_tb" +verilator+rand+reset+2 >"$dir/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && tail -n 1 "$dir/run.log" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
        echo "plant $name: caught by $(grep -m 1 '^FAIL' "$dir/run.log")"
        passed=$((passed + 1))
    else
        echo "plant $name: missed (exit $status), see $dir/run.log"
        failed=$((failed + 1))
    fi
}

# the interconnect answers at the time-out without listening after it
plant no_grace rtl/host/register_interconnect.sv \
    "if (answer_done || (abandoned && timer == 12'(1))) begin" \
    "if (answer_done || timer == 12'(TIMEOUT_LIMIT - 1)) begin"
# the trace finishes a fetch after its request has gone
plant fetch_on rtl/trace/trace_unit.sv \
    "end else if (fetching && !cfg_valid) begin" \
    "end else if (1'b0) begin"
# the dma commits a register action whose request has been withdrawn
plant dma_commit_after_withdrawal rtl/dma/dma_processor.sv \
    "request_live4 && request_valid && cfg_valid;" \
    "request_live4;"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
