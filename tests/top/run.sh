#!/bin/bash
# usage: tests/top/run.sh [--view asic|fpga|both] [--standin] [--full-size] [--build DIR] [testbench options]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=fpga
standin=0
out=$root/build/tests
model=$root/build/model
kind=short
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --view) views=$2; shift 2 ;;
        --standin) standin=1; kind=standin; shift ;;
        --build) out=$(mkdir -p "$2" && cd "$2" && pwd); model=$out/model; shift 2 ;;
        --full-size) kind=full-size; shift ;;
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

mapfile -t testbench < <("$root/tests/top/sources.sh")
compared=()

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
    else
        build=$out/top-$view
        if [ ! -f "$root/rtl/top/flowref_system.sv" ]; then
            echo "$view view: rtl/top/flowref_system.sv is missing"
            failed=$((failed + 1))
            continue
        fi
        mapfile -t sources < <("$root/flow/filelist.sh" "$view")
        sources=("$root"/sim/*.sv "${sources[@]}" "$root/tests/top/reset_ports.sv")
    fi
    mkdir -p "$build"
    rm -f "$build"/*-results.txt "$build"/*-test.log

    # A reset held low from time zero reaches flops under a closed clock gate
    # only through its initial edge, so the build keeps initial edges.
    echo "building the $view view in $build"
    if ! verilator --cc --exe --build -j 2 --top-module flowref_system -Mdir "$build/obj" \
            -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique --x-initial-edge \
            -CFLAGS "-O1 -std=c++17 -I$root/tests/common -I$root/tests/top -I$root/model/include" \
            -LDFLAGS "$model/libflowref_model.a" \
            -o "$build/system_test" "${sources[@]}" "${testbench[@]}" \
            >"$build/verilator.log" 2>&1; then
        grep -E '%Error|error:' "$build/verilator.log" | head -20
        echo "$view view: build failed, see $build/verilator.log"
        failed=$((failed + 1))
        continue
    fi

    # every sequence that has a run of this kind
    if ! "$build/system_test" --list $kind >"$build/runs.txt" || [ ! -s "$build/runs.txt" ]; then
        echo "$view view: no $kind run listed by the testbench"
        failed=$((failed + 1))
        continue
    fi
    while read -r name keys options; do
        log=$build/$name-test.log
        read -ra arguments <<<"$options"
        "$build/system_test" "${arguments[@]}" --view "$view" --sequence "$name" \
            --results "$build/$name-results.txt" "${extra[@]}" +verilator+rand+reset+2 >"$log" 2>&1 </dev/null
        cat "$log"
        python3 "$root/tests/top/known_misses.py" --prefix "top-$name" --label "$view view $name" "$log" >"$log.settled"
        head -n -1 "$log.settled"
        tally "$log.settled" "$view view $name"
        [ "$view" = fpga ] && compared+=("$name $keys")
    done <"$build/runs.txt"
done

# both views must agree on outputs, cycle counts and register reads
if [ "$views" = "asic fpga" ] && [ $standin -eq 0 ]; then
    for entry in "${compared[@]}"; do
        read -r name keys <<<"$entry"
        if [ "$keys" = - ]; then
            echo "$name: the sequence names no results key to compare"
            failed=$((failed + 1))
            continue
        fi
        required=()
        for key in ${keys//,/ }; do
            required+=(--require "$key")
        done
        if python3 "$root/tests/top/compare_views.py" "${required[@]}" \
                "$out/top-asic/$name-results.txt" "$out/top-fpga/$name-results.txt"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
fi

finish
