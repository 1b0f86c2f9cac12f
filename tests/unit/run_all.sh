#!/usr/bin/env bash
# usage: tests/unit/run_all.sh [unit...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
units=("$@")
[ ${#units[@]} -gt 0 ] || units=(median core dma mem host register_bus carry_map color_distance median_smoke core_smoke dma_smoke mem_smoke host_smoke sys_smoke display_smoke trace_smoke trace_stalls usb_transmit register_timeout)

passed=0
failed=0
for unit in "${units[@]}"; do
  script=$root/tests/unit/$unit/run.sh
  log=$root/build/tests/unit-$unit.log
  mkdir -p "$(dirname "$log")"
  if [ ! -x "$script" ]; then
    echo "unit $unit: $script missing"
    failed=$((failed + 1))
    continue
  fi

  start=$SECONDS
  "$script" >"$log" 2>&1
  status=$?
  # a closing count, or the PASS line of a smoke test that reports by exit status
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  [ -n "$line" ] || line=$(grep -E '^[a-z_ ]+: PASS$' "$log" | tail -n 1)
  echo "unit $unit: ${line:-no result line}, exit $status, $((SECONDS - start)) s"
  if [ $status -ne 0 ] || [ -z "$line" ] || echo "$line" | grep -Eq ' [1-9][0-9]* failed$'; then
    tail -n 20 "$log"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
