#!/usr/bin/env bash
# usage: tests/netlist/run.sh <build-dir> [testbench options]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: tests/netlist/run.sh <build-dir> [testbench options]}
shift
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in yosys yosys-config verilator g++ make python3; do
  command -v $tool >/dev/null || { echo "netlist: $tool not found" >&2; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || { echo "netlist: $cells/cells_sim.v not found" >&2; exit 1; }

mapfile -t files < <("$root/flow/filelist.sh" fpga)
mapfile -t testbench < <("$root/tests/top/sources.sh")

# synthesis of the system without pll and pads
echo "netlist: yosys synth_ecp5 of flowref_system, ${#files[@]} files"
yosys -q -l "$build/synth.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top flowref_system ${files[*]}
  synth_ecp5 -nowidelut -top flowref_system -run begin:map_gates
  techmap -map $root/flow/ecp5_carry_map.v
  synth_ecp5 -nowidelut -top flowref_system -run map_gates: -json $build/flowref_system_synth.json
  tee -o $build/synth_stat.txt stat
" >/dev/null 2>&1 || { grep -i -A3 error "$build/synth.log" | head -20 >&2; echo "netlist: synthesis FAILED" >&2; exit 1; }

# the netlist that nextpnr is given, with its open carry ports
python3 "$root/flow/carry_trim.py" "$build/flowref_system_synth.json" "$build/flowref_system.json"
yosys -q -l "$build/write.log" -p "
  read_json $build/flowref_system.json
  write_verilog -noattr $build/flowref_system_netlist.v
" >/dev/null 2>&1 || { tail -20 "$build/write.log" >&2; echo "netlist: netlist writing FAILED" >&2; exit 1; }

make -C "$root/model" BUILD="$build/model" >"$build/model-build.log" 2>&1 || {
  tail -20 "$build/model-build.log" >&2; echo "netlist: model library build FAILED" >&2; exit 1; }

# the model of the netlist is about 650 MB of C++, which gcc needs hours to
# optimize, so it is compiled without optimization.
#
# our ram and i/o models come before cells_sim.v, because cells_sim.v also
# declares DP16KD as an empty black box and the first declaration is kept.
# NO_INCLUDES leaves out its flop and pad wrappers, which the netlist no
# longer contains.
echo "netlist: building the netlist model"
verilator --cc --exe --build -j 2 --top-module flowref_system -Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique \
  -DNO_INCLUDES -I"$cells" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -CFLAGS "-O0 -std=c++17 -I$root/tests/common -I$root/tests/top -I$root/model/include" \
  -LDFLAGS "$build/model/libflowref_model.a" \
  -o "$build/system_test" \
  "$root/sim/ecp5_ram_models.sv" "$root/sim/ecp5_io_models.sv" "$root/tests/netlist/ecp5_dsp_models.sv" \
  "$cells/cells_sim.v" "$build/flowref_system_netlist.v" \
  "${testbench[@]}" \
  >"$build/verilator.log" 2>&1 || {
  grep -E '%Error|error:' "$build/verilator.log" | head -20 >&2
  echo "netlist: build FAILED, see $build/verilator.log" >&2
  exit 1
}

# a duplicate other than the black box would mean a model is shadowed
duplicates=$(grep -o "Duplicate declaration of module: '[^']*'" "$build/verilator.log" | sort -u | grep -v "'DP16KD'" || true)
if [ -n "$duplicates" ]; then
  echo "$duplicates" >&2
  echo "netlist: unexpected duplicate module" >&2
  exit 1
fi

short_frames=(--width 64 --height 24 --pairs 2 --band-rows 8 --seed 1 --stall 0.2 --drift 100)

echo "netlist: short-frame sequence on the netlist"
status=0
(cd "$build" && ./system_test "${short_frames[@]}" --view netlist --results results.txt "$@" \
  +verilator+rand+reset+2 >system_test.log 2>&1) || status=$?
cat "$build/system_test.log"
result=$(tail -n 1 "$build/system_test.log")
if [ $status -ne 0 ] || ! echo "$result" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
  echo "netlist: FAILED"
  exit 1
fi

# the rtl of the fpga view runs the same sequence, and the netlist must match it entry for entry
echo "netlist: the same sequence on the rtl"
mkdir -p "$build/rtl"
verilator --cc --exe --build -j 2 --top-module flowref_system -Mdir "$build/rtl/obj" \
  -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique \
  -CFLAGS "-O1 -std=c++17 -I$root/tests/common -I$root/tests/top -I$root/model/include" \
  -LDFLAGS "$build/model/libflowref_model.a" \
  -o "$build/rtl/system_test" "$root"/sim/*.sv "${files[@]}" \
  "${testbench[@]}" \
  >"$build/rtl/verilator.log" 2>&1 || {
  grep -E '%Error|error:' "$build/rtl/verilator.log" | head -20 >&2
  echo "netlist: rtl build FAILED, see $build/rtl/verilator.log" >&2
  exit 1
}
status=0
(cd "$build/rtl" && ./system_test "${short_frames[@]}" --view fpga --results results.txt "$@" \
  +verilator+rand+reset+2 >system_test.log 2>&1) || status=$?
tail -n 1 "$build/rtl/system_test.log"
if [ $status -ne 0 ]; then
  echo "netlist: FAILED, the rtl run did not pass"
  exit 1
fi
python3 "$root/tests/top/compare_views.py" "$build/rtl/results.txt" "$build/results.txt" || {
  echo "netlist: FAILED, netlist and rtl differ"
  exit 1
}
echo "netlist: passed"
