#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${SYS_RTL:-$root/rtl/sys}
build=${SYS_SMOKE_BUILD:-$root/build/top/sys_smoke}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -j 2 -Wall -Wno-fatal --top-module sys_smoke_tb \
  --Mdir "$build/obj" -o sys_smoke \
  "$root/rtl/trace/trace_pkg.sv" "$root/rtl/lib/sync_level.sv" "$root/rtl/lib/reset_sync.sv" "$root/rtl/lib/async_fifo.sv" \
  "$rtl/domain_reset.sv" "$rtl/reset_control.sv" "$rtl/system_registers.sv" \
  "$rtl/core_control.sv" "$rtl/core_events.sv" "$rtl/core_stream_crossings.sv" \
  "$here/sys_smoke_tb.sv" >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/sys_smoke" | tee "$build/run.log"
grep -q "^sys_smoke: PASS" "$build/run.log"

verilator --binary --timing --timescale 1ps/1ps -j 2 -Wall -Wno-fatal --top-module pll_model_tb \
  --Mdir "$build/pll" -o pll_model \
  "$root/sim/ecp5_clock_models.sv" "$here/pll_model_tb.sv" >"$build/pll_build.log" 2>&1 \
  || { tail -30 "$build/pll_build.log"; exit 1; }

"$build/pll/pll_model" | tee "$build/pll_run.log"
grep -q "^pll_model: PASS" "$build/pll_run.log"
