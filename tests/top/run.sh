#!/bin/bash
# usage: tests/top/run.sh [--view asic|fpga|both] [--standin] [--full-size] [--build DIR] [testbench options]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=fpga
standin=0
out=$root/build/tests
model=$root/build/model
test_options=(--width 64 --height 24 --pairs 2 --band-rows 8 --seed 1 --stall 0.2 --drift 100)
control_options=(--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100)
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --view) views=$2; shift 2 ;;
        --standin) standin=1; shift ;;
        --build) out=$(mkdir -p "$2" && cd "$2" && pwd); model=$out/model; shift 2 ;;
        --full-size) test_options=(--width 640 --height 400 --pairs 2 --band-rows 0 --seed 1 --backdoor); shift ;;
        *) extra+=("$1"); shift ;;
    esac
done
[ "$views" = both ] && views="asic fpga"

passed=0
failed=0

# adds the closing line of one part to the totals, or one failure when it has none
tally() {
    local line
    line=$(tail -n 1 "$1" 2>/dev/null)
    if echo "$line" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    else
        echo "$2: no result line"
        failed=$((failed + 1))
        return 1
    fi
}

# like tally, but failures of checks listed in known_misses.txt are reported as known misses,
# and a listed check that passes is a failure
tally_listed() {
    local listed name reason count
    tally "$1" "$2" || return 0
    listed=$(grep -E "^$3-" "$root/tests/known_misses.txt")
    while read -r name reason; do
        [ -n "$name" ] || continue
        count=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$1" | tr ' ' '-' | sed "s/^/$3-/" | grep -cx "$name")
        if [ "$count" -gt 0 ]; then
            echo "$2: KNOWN MISS $name ($count failed checks): $reason"
            failed=$((failed - count))
        else
            echo "$2: $name is listed as a known miss but passed"
            failed=$((failed + 1))
        fi
    done <<<"$listed"
}

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit $?
}

mkdir -p "$out/top"
if ! make -C "$root/model" BUILD="$model" >"$out/top/model-build.log" 2>&1; then
    cat "$out/top/model-build.log"
    echo "model library build failed"
    failed=$((failed + 1))
    finish
fi

# sdram model self-check
checks=$out/top/model_checks
if g++ -O2 -std=c++17 -Wall -Wextra -Werror -I"$root/tests/common" -I"$root/tests/top" \
        "$root/tests/top/model_checks.cpp" "$root/tests/top/sdram_model.cpp" -o "$checks"; then
    "$checks" >"$checks.log" 2>&1
    cat "$checks.log"
    tally "$checks.log" "sdram model checks"
else
    echo "sdram model checks: build failed"
    failed=$((failed + 1))
fi

# trace record checks on synthetic recordings
checks=$out/top/trace_checks_test
if g++ -O1 -std=c++17 -Wall -Wextra -Werror -I"$root/tests/common" -I"$root/tests/top" \
        "$root/tests/top/trace_checks_test.cpp" -o "$checks"; then
    "$checks" >"$checks.log" 2>&1
    tail -n 1 "$checks.log"
    tally "$checks.log" "trace record checks"
else
    echo "trace record checks: build failed"
    failed=$((failed + 1))
fi

for view in $views; do
    case "$view" in asic|fpga) ;; *) echo "unknown view $view"; failed=$((failed + 1)); continue ;; esac

    # memory system alone against the sdram model
    if [ $standin -eq 0 ]; then
        bringup=$out/mem-bringup-$view
        mkdir -p "$bringup"
        mapfile -t sources < <("$root/flow/filelist.sh" "$view" lib "cells/$view" mem)
        if verilator --cc --exe --build -j 2 --top-module mem_system -Mdir "$bringup/obj" \
                -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique --x-initial-edge \
                -CFLAGS "-O1 -std=c++17 -I$root/tests/common -I$root/tests/top" \
                -o "$bringup/mem_bringup" "$root"/sim/*.sv "${sources[@]}" \
                "$root/tests/top/mem_bringup.cpp" "$root/tests/top/sdram_model.cpp" \
                >"$bringup/verilator.log" 2>&1; then
            "$bringup/mem_bringup" 1 >"$bringup/mem_bringup.log" 2>&1
            cat "$bringup/mem_bringup.log"
            tally "$bringup/mem_bringup.log" "$view view memory bring-up"
        else
            grep -E '%Error|error:' "$bringup/verilator.log" | head -5
            echo "$view view memory bring-up: build failed, see $bringup/verilator.log"
            failed=$((failed + 1))
        fi
    fi
    if [ $standin -eq 1 ]; then
        build=$out/top-standin
        sources=("$root/tests/top/standin/flowref_system.sv")
        sequence=standin
    else
        build=$out/top-$view
        if [ ! -f "$root/rtl/top/flowref_system.sv" ]; then
            echo "$view view: rtl/top/flowref_system.sv is missing"
            failed=$((failed + 1))
            continue
        fi
        mapfile -t sources < <("$root/flow/filelist.sh" "$view")
        sources=("$root"/sim/*.sv "${sources[@]}")
        sequence=full
    fi
    mkdir -p "$build"
    rm -f "$build/results.txt" "$build/control_results.txt"

    # A reset held low from time zero reaches flops under a closed clock gate
    # only through its initial edge, so the build keeps initial edges.
    echo "building the $view view in $build"
    if ! verilator --cc --exe --build -j 2 --top-module flowref_system -Mdir "$build/obj" \
            -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique --x-initial-edge \
            -CFLAGS "-O1 -std=c++17 -I$root/tests/common -I$root/tests/top -I$root/model/include" \
            -LDFLAGS "$model/libflowref_model.a" \
            -o "$build/system_test" "${sources[@]}" \
            "$root/tests/top/system_test.cpp" "$root/tests/top/sdram_model.cpp" \
            "$root/tests/top/usb_fifo_device.cpp" "$root/tests/top/host_driver.cpp" \
            >"$build/verilator.log" 2>&1; then
        grep -E '%Error|error:' "$build/verilator.log" | head -20
        echo "$view view: build failed, see $build/verilator.log"
        failed=$((failed + 1))
        continue
    fi

    "$build/system_test" "${test_options[@]}" --view "$view" --sequence $sequence \
        --results "$build/results.txt" "${extra[@]}" +verilator+rand+reset+2 >"$build/system_test.log" 2>&1
    cat "$build/system_test.log"
    if [ $standin -eq 0 ]; then
        tally_listed "$build/system_test.log" "$view view" top-full
    else
        tally "$build/system_test.log" "$view view"
    fi

    # resets, clock control and errors on one pair
    if [ $standin -eq 0 ]; then
        "$build/system_test" "${control_options[@]}" --view "$view" --sequence control \
            --results "$build/control_results.txt" "${extra[@]}" +verilator+rand+reset+2 >"$build/control_test.log" 2>&1
        cat "$build/control_test.log"
        tally_listed "$build/control_test.log" "$view view control" top-control
    fi
done

# both views must agree on outputs, cycle counts and register reads
if [ "$views" = "asic fpga" ] && [ $standin -eq 0 ]; then
    if python3 "$root/tests/top/compare_views.py" --require output_checksum --require trace_clip_checksum \
            --require trace_pairs_checksum "$out/top-asic/results.txt" "$out/top-fpga/results.txt"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    if python3 "$root/tests/top/compare_views.py" --require display_checksum --require trace_errors_checksum \
            --require trace_default_checksum "$out/top-asic/control_results.txt" "$out/top-fpga/control_results.txt"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
fi

finish
