#!/usr/bin/env bash
# usage: tests/unit/mem_smoke/system_ooc.sh [seed] [build-dir]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
build=${2:-$root/build/mem/system-ooc-seed$seed}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "mem system ooc: $tool not found" >&2; exit 1; }
done

# The I/O registers of the phy cannot be placed without pads, so a stand-in
# with fabric flops takes its place. Both clocks get a third of margin.
files=("$root"/rtl/lib/*.sv "$root"/rtl/cells/fpga/DP16KD.sv "$root"/rtl/cells/fpga/cell_ram_tdp_1024x18.sv
       "$root"/rtl/cells/fpga/cell_ram_tdp_1024x36.sv)
for file in "$root"/rtl/mem/*.sv; do
  case $(basename "$file") in
    sdram_phy.sv|DELAYG.sv|IFS1P3DX.sv|OFS1P3BX.sv) ;;
    *) files+=("$file") ;;
  esac
done
files+=("$root/tests/unit/mem_smoke/sdram_phy_fabric.sv")

yosys -q -l "$build/yosys.log" -p "
  read_slang --top mem_system ${files[*]}
  synth_ecp5 -nowidelut -top mem_system -run begin:map_gates
  techmap -map $root/flow/ecp5_carry_map.v
  synth_ecp5 -nowidelut -top mem_system -run map_gates: -json $build/mem_system_synth.json
  tee -q -o $build/stat.json stat -json
"
python3 "$root/flow/carry_trim.py" "$build/mem_system_synth.json" "$build/mem_system.json"

cat >"$build/clocks.py" <<'PY'
ctx.addClock("clk_sys", 83.33)
ctx.addClock("clk_mem", 166.67)
PY

# nextpnr exits with an error when a clock misses, and the summary reports it
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --pre-pack "$build/clocks.py" --seed "$seed" --threads 1 \
  --json "$build/mem_system.json" --write "$build/routed.json" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet || true

python3 "$root/flow/ooc_summary.py" "$build/stat.json" "$build/report.json" 83.33 | tee "$build/summary.txt"
