#!/usr/bin/env bash
# usage: flow/io_pack.sh <build-dir> [whole-design I/O cell list]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: flow/io_pack.sh <build-dir> [whole-design I/O cell list]}
whole=${2:-}
lpf=${LPF:-$root/constraints/flowref.lpf}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys nextpnr-ecp5 ecppack python3; do
  command -v $tool >/dev/null || { echo "io_pack: $tool not found" >&2; exit 1; }
done
rm -f "$build"/{io_pack.json,routed.json,io_pack.config,io_pack.bit,io_cells.txt}

# The real top and its pad modules, with a small system behind them, so every
# pin of the plan gets the I/O cell that the whole design gives it.
files=("$root/rtl/top/flowref_top.sv" "$root/rtl/top/BB.sv" "$root/rtl/top/EHXPLLL.sv" "$root/rtl/top/OFS1P3DX.sv"
       "$root/rtl/mem/DELAYG.sv" "$root/rtl/mem/IFS1P3DX.sv" "$root/rtl/mem/OFS1P3BX.sv" "$root/rtl/mem/sdram_phy.sv"
       "$root/rtl/host/usb_fifo_port.sv" "$root/rtl/lib/reset_sync.sv" "$root/tests/io_pack/flowref_system.sv")
yosys -q -l "$build/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top flowref_top ${files[*]}
  synth_ecp5 -nowidelut -top flowref_top -json $build/io_pack.json
" >/dev/null 2>&1 || { tail -20 "$build/yosys.log" >&2; echo "io_pack: yosys FAILED" >&2; exit 1; }

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --threads 1 \
  --json "$build/io_pack.json" --lpf "$lpf" \
  --write "$build/routed.json" --textcfg "$build/io_pack.config" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet || {
  tail -20 "$build/nextpnr.log" >&2; echo "io_pack: nextpnr FAILED" >&2; exit 1; }

# every I/O cell of the routed design against the words of its tile
python3 "$root/flow/pin_plan.py" --lpf "$lpf" --netlist "$build/routed.json" --config "$build/io_pack.config" \
  --io-cells "$build/io_cells.txt"

echo "io_pack: ecppack"
status=0
ecppack --input "$build/io_pack.config" --bit "$build/io_pack.bit" 2>"$build/ecppack.log" || status=$?
if [ $status -ne 0 ] || [ ! -s "$build/io_pack.bit" ]; then
  cat "$build/ecppack.log" >&2
  echo "io_pack: ecppack FAILED (exit $status)" >&2
  exit 1
fi

# the packed cells must be configured exactly as in the whole design
if [ -n "$whole" ]; then
  [ -s "$whole" ] || { echo "io_pack: no I/O cell list $whole" >&2; exit 1; }
  if ! diff "$whole" "$build/io_cells.txt" >"$build/io_cells.diff"; then
    head -20 "$build/io_cells.diff" >&2
    echo "io_pack: the I/O cells differ from those of the whole design ($whole)" >&2
    exit 1
  fi
  echo "io_pack: I/O cells equal to the whole design's, $(wc -l <"$whole") lines"
fi
echo "io_pack: $build/io_pack.bit packs $(grep -c ' TRELLIS_IO ' "$build/io_cells.txt") pads and" \
  "$(grep -cE ' S?IOLOGIC ' "$build/io_cells.txt") I/O cells on the pins of $(basename "$lpf")"
