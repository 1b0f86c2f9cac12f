#!/bin/bash
# usage: tests/unit/dma/run.sh [--view asic|fpga|both] [--seeds FIRST-LAST] [--build DIR] [--plants] [testbench options]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
views=(fpga asic)
first_seed=1
last_seed=10
plants=0
build_root=$root/build/tests
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --view) [ "$2" = both ] && views=(fpga asic) || views=("$2"); shift 2 ;;
        --seeds) first_seed=${2%-*}; last_seed=${2#*-}; shift 2 ;;
        --plants) plants=1; shift ;;
        --build) build_root=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
        *) extra+=("$1"); shift ;;
    esac
done
for view in "${views[@]}"; do
    case "$view" in asic|fpga) ;; *) echo "unknown view $view"; echo "0 passed, 1 failed"; exit 1 ;; esac
done

# bench DIR SOURCES...: the testbench built into DIR
bench() {
    local dir=$1
    shift
    verilator --cc --exe --build -j 2 --top-module dma_engine -Mdir "$dir/obj" \
        -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique \
        -CFLAGS "-O2 -std=c++17 -I$root/tests/common -I$root/tests/unit/dma " \
        -o "$dir/dma_tb" "$root/tests/unit/dma/dma_tb.vlt" "$root"/sim/*.sv "$@" \
        "$root/tests/unit/dma/dma_tb.cpp" "$root/tests/unit/dma/review_cases.cpp" \
        >"$dir/verilator.log" 2>&1
}

# settle LOG LABEL: the log's result with the listed misses of tests/known_misses.txt taken out; a run of
# selected tests need not show every listed miss
settle() {
    local lenient=()
    [ ${#extra[@]} -eq 0 ] || lenient=(--lenient)
    python3 "$root/tests/top/known_misses.py" --prefix unit-dma --label "$2" "${lenient[@]}" "$1"
}

if [ $plants -eq 0 ]; then
    passed=0
    failed=0
    mkdir -p "$build_root"
    : >"$build_root/unit-dma-misses"
    for view in "${views[@]}"; do
        build=$build_root/unit-dma-$view
        mkdir -p "$build"
        mapfile -t sources < <("$root/flow/filelist.sh" "$view" lib "cells/$view" dma)
        if ! bench "$build" "${sources[@]}"; then
            grep -E '%Error|error:' "$build/verilator.log" | head -10
            echo "$view view: build failed, see $build/verilator.log"
            failed=$((failed + 1))
            continue
        fi

        # four seeds at a time, each with its own log
        for seed in $(seq "$first_seed" "$last_seed"); do
            "$build/dma_tb" --seed "$seed" "${extra[@]}" +verilator+rand+reset+2 >"$build/seed-$seed.log" 2>&1 &
            if [ $(( (seed - first_seed) % 4 )) -eq 3 ]; then wait; fi
        done
        wait
        for seed in $(seq "$first_seed" "$last_seed"); do
            log=$build/seed-$seed.log
            settle "$log" "$view view seed $seed" >"$log.settled"
            result=$(tail -n 1 "$log.settled")
            grep -E 'KNOWN MISS' "$log.settled" | sed -E 's/^[^:]*: KNOWN MISS ([^ ]*) .*/\1/' >>"$build_root/unit-dma-misses"
            grep -vE 'KNOWN MISS|^[0-9]+ passed, [0-9]+ failed$' "$log.settled"
            echo "$view view seed $seed: $(tail -n 1 "$log"), $result once listed misses are taken out"
            if ! echo "$result" | grep -q ' 0 failed$'; then
                grep -E '^FAIL ' "$log" | head -20
            fi
            passed=$((passed + $(echo "$result" | sed -nE 's/^([0-9]+) passed.*/\1/p')))
            failed=$((failed + $(echo "$result" | sed -nE 's/.* ([0-9]+) failed$/\1/p')))
        done
    done
    for name in $(sort -u "$build_root/unit-dma-misses"); do
        echo "listed miss $name in $(grep -c "^$name$" "$build_root/unit-dma-misses") runs: $(sed -n "s/^$name //p" "$root/tests/known_misses.txt")"
    done
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit $?
fi

# every planted fault must fail a check, named by test and line, that the unplanted run passes; a fault
# planted for one test must fail a check of that test
view=${views[0]}
build=$build_root/unit-dma-$view
mkdir -p "$build"
mapfile -t sources < <("$root/flow/filelist.sh" "$view" lib "cells/$view" dma)
if ! bench "$build" "${sources[@]}"; then
    echo "build failed, see $build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
fi
seed_option=(--seed "$first_seed")
passed=0
failed=0
"$build/dma_tb" "${seed_option[@]}" "${extra[@]}" +verilator+rand+reset+2 >"$build/plant-none.log" 2>&1
baseline=$(tail -n 1 "$build/plant-none.log" | sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$/\1/p')
if [ -z "$baseline" ]; then
    echo "unplanted run ended without its result line"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "unplanted run: $(tail -n 1 "$build/plant-none.log")"
failures() { grep -E '^FAIL' "$1" | sed -E 's/^FAIL ([^:]*):.*\(([^()]*)\)$/\1 \2/' | sort -u; }
failures "$build/plant-none.log" >"$build/plant-none.failures"

# judge PLANT STATUS [TEST]: caught when the run fails with its result line and a check the unplanted run
# passes, of TEST when it is given
judge() {
    local fresh
    fresh=$(failures "$build/plant-$1.log" | comm -23 - "$build/plant-none.failures")
    [ -z "${3:-}" ] || fresh=$(echo "$fresh" | grep -F "$3 " || true)
    if [ "$2" -ne 0 ] && tail -n 1 "$build/plant-$1.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' \
            && [ -n "$fresh" ]; then
        echo "plant $1: caught by $(echo "$fresh" | head -n 1)"
        echo "$fresh" | sed -n '2,6s/^/    also /p'
        passed=$((passed + 1))
    else
        echo "plant $1: missed${3:+ by $3} (exit $2), see $build/plant-$1.log"
        failed=$((failed + 1))
    fi
}

for plant in stream burst token status waiting release gap range hold; do
    "$build/dma_tb" --plant $plant "${seed_option[@]}" "${extra[@]}" +verilator+rand+reset+2 \
        >"$build/plant-$plant.log" 2>&1
    judge $plant $?
done
"$build/dma_tb" --plant short --only minimum_length "${seed_option[@]}" +verilator+rand+reset+2 \
    >"$build/plant-short.log" 2>&1
judge short $? minimum_length_descriptors_at_full_load
"$build/dma_tb" --plant late --only sys_reset_then "${seed_option[@]}" +verilator+rand+reset+2 \
    >"$build/plant-late.log" 2>&1
judge late $? sys_reset_then_core_reset_flush

# rtl_plant NAME TESTS FILE EXPRESSION [FILE EXPRESSION]...: the testbench on copies of files of rtl/dma edited
# by sed, each expression changing at least one line, which must fail a check of each test in the
# comma-separated TESTS (of any test for -)
rtl_plant() {
    local name=$1 tests=$2
    shift 2
    local dir=$build/plant-$name
    rm -rf "$dir"
    mkdir -p "$dir"
    local file expression changed
    local edited=()
    while [ $# -gt 1 ]; do
        file=$1 expression=$2
        shift 2
        [ -f "$dir/$file" ] || { cp "$root/rtl/dma/$file" "$dir/$file"; edited+=("$file"); }
        changed=$(sed -e "$expression" "$dir/$file" | diff "$dir/$file" - | grep -c '^>')
        if [ "$changed" -eq 0 ]; then
            echo "plant $name: line not found in rtl/dma/$file"
            failed=$((failed + 1))
            return
        fi
        sed -i -e "$expression" "$dir/$file"
    done
    local plant_sources=() source
    for source in "${sources[@]}"; do
        for file in "${edited[@]}"; do
            case "$source" in */rtl/dma/$file) source=$dir/$file ;; esac
        done
        plant_sources+=("$source")
    done
    if ! bench "$dir" "${plant_sources[@]}"; then
        echo "plant $name: build failed, see $dir/verilator.log"
        failed=$((failed + 1))
        return
    fi
    local test status
    for test in ${tests//,/ }; do
        if [ "$test" = - ]; then
            "$dir/dma_tb" "${seed_option[@]}" +verilator+rand+reset+2 >"$build/plant-$name.log" 2>&1
            judge "$name" $?
        else
            "$dir/dma_tb" --only "$test" "${seed_option[@]}" +verilator+rand+reset+2 \
                >"$build/plant-$name-$test.log" 2>&1
            status=$?
            judge "$name-$test" $status "$test"
        fi
    done
}

# the rewind takes the frame head from the oldest entry of the ring instead of the entry after the
# frames covered by a pair, so it restarts one frame early
rtl_plant rewind - \
    dma_processor.sv 's/^            ns.fetch_pointer = s4.held\[ns.frame_base + ns.events\[1:0\]\];$/            ns.fetch_pointer = s4.held[ns.frame_base];/'

# a register action commits without cfg_valid in its commit cycle, so a request withdrawn there takes effect
rtl_plant withdrawal register_request_withdrawn_at_every_cycle \
    dma_processor.sv 's/^  assign reg_commit = action4 == ACTION_REGISTER \&\& request_live4 \&\& request_valid \&\& cfg_valid;$/  assign reg_commit = action4 == ACTION_REGISTER \&\& request_live4 \&\& request_valid;/'

# register actions give way to every other action, so a busy channel answers late
rtl_plant fairness -,eight_channels_and_register_in_one_cycle \
    dma_processor.sv 's/^    if (s1.request \&\& !(st1.last_register \&\& other_enabled))$/    if (s1.request \&\& !other_enabled)/'

# the slot generation flips when a descriptor is queued, so a slot dropped and queued again adds to the row
# of its earlier descriptor
rtl_plant generation dropped_slot_reused_after_core_reset \
    dma_processor.sv 's/^            ns.slot_generation\[dispatch_slot\] = !st.slot_generation\[dispatch_slot\];$/            ns.slot_generation[dispatch_slot] = st.slot_generation[dispatch_slot];/' \
    dma_processor.sv 's/^            order.dispatch_generation         = !st.slot_generation\[dispatch_slot\];$/            order.dispatch_generation         = st.slot_generation[dispatch_slot];/' \
    dma_processor.sv 's/^          ns.alloc                         = st.alloc + 3.d1;$/&\n          ns.slot_generation[alloc_slot] = !st.slot_generation[alloc_slot];/'

# the restart is a level, as planned, over drained bits that fall with the first fetch of a rewound channel,
# so a channel whose rewind visit a register action takes can find it low at its next visit; undoing the
# held grants alone, or clearing the grant at the register action, is not caught, because the drained bit
# of the RTL stays set once a channel is no longer core-aborted
rtl_plant restart_level register_access_takes_rewind_visit \
    dma_engine.sv 's/^  assign grant_rise = !core_in_reset \&\& grant == 6.d0 \&\& /  assign grant_rise = !core_in_reset \&\& /' \
    dma_engine.sv 's/^      grant           <= grant \& ~grant_taken;$/      grant           <= 6'"'"'d0;/' \
    dma_processor.sv 's/^          drained\[channel\] <= !state_new.abort_core$/          drained[channel] <= 1'"'"'b0/'

# every END_OF_FRAME write-back counts toward a frame pair, code 5 included
rtl_plant aborted_frame core_reset_in_end_of_frame_rows \
    dma_processor.sv 's/^          if (s4_table\[32 + END_OF_FRAME - 1\] \&\& code == CODE_NONE) begin$/          if (s4_table[32 + END_OF_FRAME - 1]) begin/'

# a descriptor stopped before its first burst is written back with the row its slot holds, whatever its
# generation
rtl_plant unstarted_write_back unstarted_descriptor_after_stop \
    dma_processor.sv 's/^      step1   = step_complete ? (ms1.discard\[retire_slot1\] ? STEP_DROP : STEP_COMPLETE)$/      step1   = step_complete ? STEP_COMPLETE/' \
    dma_processor.sv 's/^  assign row_current  = completion4\[26\] == (host/  assign row_current  = 1'"'"'b1 || (host/'

# the display request is kept until a frame boundary takes it
rtl_plant display_latch display_frames_against_line_zero_hold \
    dma_processor.sv 's/^  assign latch_taken  = s4.valid \&\& s4.latch_valid \&\& action4 != ACTION_REGISTER;$/  assign latch_taken  = s4.valid \&\& s4.latch_valid \&\& action4 == ACTION_DISPLAY_FRAME;/'

# the refetched frame head is appended to the ring again
rtl_plant refetch frame_pairs_after_rewind \
    dma_processor.sv 's/^            else if (st.frame_start_next) begin$/            if (st.frame_start_next || st.refetch_head) begin/'

# a write of DMA_NEXT during a stop leaves the dropped bit, so stop final overwrites it
rtl_plant next_write quick_restart_after_stop \
    dma_processor.sv '/^              ns.pointer_bad   = s4.request_wdata\[31:27\] != 5.d0 || s4.request_wdata\[4:0\] != 5.d0;$/{n;s/^              ns.dropped       = 1.b0;$/              ns.dropped       = ns.dropped;/}'

# stop final leaves DMA_NEXT at the fetch pointer, past the dropped descriptors
rtl_plant next_dropped dma_next_after_stop,dma_next_after_fetch_error \
    dma_processor.sv 's/^        if (st.halt_pending || st.dropped) begin$/        if (st.halt_pending) begin/'

# a core reset is not recorded while the channel halts
rtl_plant halt_abort core_reset_on_halting_channel,core_reset_on_halted_channel \
    dma_processor.sv 's/^  assign enable_abort = (frames1 \&\& st1.run \&\& s1.core_reset \&\& !st1.abort_core)$/  assign enable_abort = (frames1 \&\& st1.run \&\& s1.core_reset \&\& !st1.abort_core \&\& !st1.abort_halt \&\& !st1.halted)/' \
    dma_processor.sv 's/^        if (frames \&\& st.run \&\& s4.core_reset \&\& !st.abort_core)$/        if (frames \&\& st.run \&\& s4.core_reset \&\& !st.abort_core \&\& !st.abort_halt \&\& !st.halted)/'

# a slot freed after a descriptor that ended before its first burst keeps the generation of that dispatch,
# so its next dispatch flips back to the generation of the row and adds to it
rtl_plant retired_generation unstarted_slot_after_core_reset,core_reset_before_first_burst \
    dma_processor.sv 's/^\( *\)ns.slot_generation\[retire_slot\] = completion4\[26\];$/\1;/'

# a descriptor write takes its word from the mailbox word register, which the next mailbox load overwrites
rtl_plant word_copy descriptor_words_with_grants_held \
    dma_master.sv 's/^  assign mp_wr_data  = WRITES \&\& supply_data ? in_fifo_data : command_word;$/  assign mp_wr_data  = WRITES \&\& supply_data ? in_fifo_data : mailbox_word;/'

# a squashed visit keeps the last-register bit, so a register access gives way a second time
rtl_plant register_turn register_access_after_squashed_action \
    dma_processor.sv 's/^      ns.last_register       = 1.b0;$/      ns.last_register       = ns.last_register;/'

# a local halt leaves the other slots of the master live, so a descriptor dispatched before the error runs;
# a master that takes a dispatch while halted is not caught, because it stops that descriptor before its
# first burst a cycle later, which ends the same way at the ports
rtl_plant halt_discard dispatch_to_locally_halted_master \
    dma_master.sv 's/^          if (2.(i) != halt_slot \&\& live_next\[i\])$/          if (1'"'"'b0)/'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
