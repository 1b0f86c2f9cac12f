#!/usr/bin/env bash
# usage: flow/usb_port_ooc.sh <build-dir> [freq-MHz] [seed]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: flow/usb_port_ooc.sh <build-dir> [freq-MHz] [seed]}
freq=${2:-80}
seed=${3:-1}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "usb_port_ooc: $tool not found" >&2; exit 1; }
done

# The I/O registers need their pads, so the port is placed at the pins of the
# pin plan, with its clock straight from the CLKOUT pin.
lpf=$build/usb_port.lpf
{
  echo "FREQUENCY PORT \"usb_clkout\" $freq MHz;"
  grep -E '^(LOCATE|IOBUF) .*"(usb_[a-z_]+(\[[0-9]\])?|button_reset_n|led\[0\])"' "$root/constraints/flowref.lpf" \
    | sed 's/"led\[0\]"/"led"/'
} >"$lpf"
for port in usb_clkout usb_txe_n usb_rxf_n usb_wr_n button_reset_n led; do
  grep -q "COMP \"$port\"" "$lpf" || { echo "usb_port_ooc: no site for $port in the pin plan" >&2; exit 1; }
done

files=("$root/rtl/mem/DELAYG.sv" "$root/rtl/mem/IFS1P3DX.sv" "$root/rtl/mem/OFS1P3BX.sv" "$root/rtl/top/BB.sv"
       "$root/rtl/lib/reset_sync.sv" "$root/rtl/host/usb_fifo_port.sv" "$root/rtl/host/usb_port_ooc.sv")
yosys -q -l "$build/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top usb_port_ooc ${files[*]}
  synth_ecp5 -nowidelut -top usb_port_ooc -json $build/usb_port_ooc.json
  tee -q -o $build/stat.json stat -json
"

rm -f "$build/half_cycle.txt"
HALF_CYCLE_MHZ=$freq HALF_CYCLE_REPORT=$build/half_cycle.txt \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static \
  --freq "$freq" --seed "$seed" --threads 1 \
  --json "$build/usb_port_ooc.json" --lpf "$lpf" \
  --post-route "$root/flow/half_cycle_check.py" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet

python3 "$root/flow/ooc_summary.py" "$build/stat.json" "$build/report.json" "$freq" | tee "$build/summary.txt"
[ -s "$build/half_cycle.txt" ] || { echo "usb_port_ooc: no half-cycle result" >&2; exit 1; }
cat "$build/half_cycle.txt" | tee -a "$build/summary.txt"
grep -q '^worst path' "$build/half_cycle.txt" || { echo "usb_port_ooc: half-cycle result has no path" >&2; exit 1; }
if grep -q '^FAIL' "$build/half_cycle.txt"; then
  exit 1
fi
