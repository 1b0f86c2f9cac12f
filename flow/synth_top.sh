#!/usr/bin/env bash
# usage: flow/synth_top.sh [build-dir]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/top}
lpf=${LPF:-$root/constraints/flowref.lpf}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "synth_top: $tool not found" >&2; exit 1; }
done

python3 "$root/flow/pin_plan.py" --check
python3 "$root/flow/sdram_budget.py" --check

mapfile -t files < <("$root/flow/filelist.sh" fpga)
synth_options=${SYNTH_OPTIONS--nowidelut}

echo "synth_top: yosys synth_ecp5, ${#files[@]} files"
yosys -q -l "$build/synth.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top flowref_top ${files[*]}
  synth_ecp5 $synth_options -top flowref_top -run begin:map_gates
  techmap -map $root/flow/ecp5_carry_map.v
  synth_ecp5 $synth_options -top flowref_top -run map_gates: -json $build/flowref_top_synth.json
  tee -o $build/synth_stat.txt stat
" >/dev/null 2>&1 || { grep -B2 -A4 -i error "$build/synth.log" | head -30 >&2; echo "synth_top: yosys FAILED" >&2; exit 1; }
python3 "$root/flow/carry_trim.py" "$build/flowref_top_synth.json" "$build/flowref_top.json"

echo "synth_top: clock constraints against the PLL settings"
python3 "$root/flow/clock_targets.py" "$lpf" --netlist "$build/flowref_top.json" || {
  echo "synth_top: a FREQUENCY constraint differs from the clock its PLL makes" >&2; exit 1; }

echo "synth_top: nextpnr-ecp5 pack"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$build/flowref_top.json" \
  --lpf "$lpf" \
  --pack-only \
  --write "$build/packed.json" \
  --report "$build/pack.json" \
  -l "$build/pack.log" >/dev/null 2>&1 || { tail -20 "$build/pack.log" >&2; echo "synth_top: pack FAILED" >&2; exit 1; }

# the I/O cells that the packer built, against the plan and the words of their tiles
rm -f "$build/io_cells.txt"
python3 "$root/flow/pin_plan.py" --lpf "$lpf" --netlist "$build/packed.json" --io-cells "$build/io_cells.txt"

python3 - "$build/pack.json" "$root/tests/known_misses.txt" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
usage = report["utilization"]
rows = [("LUT4 and carry", "TRELLIS_COMB"), ("flip-flops", "TRELLIS_FF"), ("EBR", "DP16KD"),
        ("18x18 multipliers", "MULT18X18D"), ("PLLs", "EHXPLLL"), ("global clocks", "DCCA"),
        ("I/O pins", "TRELLIS_IO"), ("I/O registers", "IOLOGIC")]
overfull = []
for label, cell in rows:
    if cell not in usage:
        sys.exit("synth_top: pack report has no %s count" % cell)
    used, available = usage[cell]["used"], usage[cell]["available"]
    print("  %-18s %7d of %7d  %3.0f%%" % (label, used, available, 100.0 * used / available))
    if used > available:
        overfull.append("%s at %d of %d" % (label, used, available))

# a miss passes only while it is listed, and a listed miss that is met fails
listed = {}
for line in open(sys.argv[2]):
    if line.strip() and not line.startswith("#"):
        name, _, reason = line.strip().partition(" ")
        listed[name] = reason.strip()
if overfull and "device-fit" not in listed:
    sys.exit("synth_top: the design does not fit: " + ", ".join(overfull))
if overfull:
    print("synth_top: KNOWN MISS device-fit: " + ", ".join(overfull) + " (" + listed["device-fit"] + ")")
elif "device-fit" in listed:
    sys.exit("synth_top: the design fits, so device-fit must leave tests/known_misses.txt")
PY
echo "synth_top: done"
