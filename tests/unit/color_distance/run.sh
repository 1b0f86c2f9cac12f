#!/usr/bin/env bash
# usage: tests/unit/color_distance/run.sh [build-dir] [PLANT=init|swap|asic_swap]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
usage="usage: $0 [build-dir] [PLANT=init|swap|asic_swap]"

build=
plant=${PLANT:-}
for argument in "$@"; do
  case $argument in
    PLANT=*) plant=${argument#PLANT=} ;;
    -*) echo "$usage"; exit 2 ;;
    *) build=$argument ;;
  esac
done
build=${build:-$root/build/color_distance/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)

passed=0
failed=0
summary=()

check() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "$1: PASS"
  else
    failed=$((failed + 1))
    echo "$1: FAIL ($2)"
  fi
}

finish() {
  local IFS=,
  echo "color_distance:${summary[*]:- nothing run}"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ] && exit 0
  exit 1
}

abort() {
  check "$1" "$2"
  finish
}

# tools and files
for tool in verilator yosys yosys-config python3 g++; do
  command -v $tool >/dev/null || abort tools "$tool not found"
done
library=$(yosys-config --datdir)/ecp5
cells=${CELLS:-$root/rtl/cells}
asic_view=$cells/asic/cell_color_distance.sv
fpga_view=$cells/fpga/cell_color_distance.sv
carry_model=$cells/fpga/CCU2C.sv
for file in "$asic_view" "$fpga_view" "$carry_model" "$root/flow/ecp5_carry_map.v" "$root/flow/carry_trim.py" \
    "$library/cells_bb.v" "$library/cells_sim.v" "$library/common_sim.vh" "$library/ccu2c_sim.vh" \
    "$here/distance_bench.cpp" "$here/distance_reference.sv" "$here/carry_probe.sv" "$here/carry_cells.py"; do
  [ -f "$file" ] || abort files "$file missing"
done

# fpga view as synthesis reads it, CCU2C a black box
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top cell_color_distance $carry_model $fpga_view
  opt_clean
  write_json $build/elaborated.json
" >/dev/null 2>&1 || abort elaborate "yosys failed, see $build/elaborate.log"
rtl_carry=$(python3 "$here/carry_cells.py" count "$build/elaborated.json") || abort elaborate "$rtl_carry"
echo "fpga view $rtl_carry"

# planted copies
case $plant in
  "") ;;
  init|swap)
    mkdir -p "$build/plant"
    python3 "$here/carry_cells.py" plant $plant "$build/elaborated.json" "$build/plant/planted.json" \
      || abort plant "no $plant plant made"
    fpga_view=$build/plant/cell_color_distance.sv
    yosys -q -l "$build/plant/write.log" -p "
      read_json $build/plant/planted.json
      write_verilog -noattr $fpga_view
    " >/dev/null 2>&1 || abort plant "yosys failed, see $build/plant/write.log"
    ;;
  asic_swap)
    mkdir -p "$build/plant"
    sed 's/^module cell_color_distance\b/module planted_color_distance/' "$asic_view" >"$build/plant/asic.sv"
    grep -q '^module planted_color_distance' "$build/plant/asic.sv" || abort plant "asic module header not found"
    cat >>"$build/plant/asic.sv" <<'EOF'

module cell_color_distance (
  input  logic [23:0] color_a,
  input  logic [23:0] color_b,
  output logic [9:0]  distance
);
  planted_color_distance planted (
    .color_a(color_a), .color_b({color_b[23:10], color_b[8], color_b[9], color_b[7:0]}), .distance(distance));
endmodule
EOF
    asic_view=$build/plant/asic.sv
    echo "plant asic_swap: color_b bits 8 and 9 exchanged"
    ;;
  *) abort plant "unknown plant $plant" ;;
esac

# simulation of both views
for view in asic fpga; do
  if [ $view = asic ]; then sources=("$asic_view"); else sources=("$carry_model" "$fpga_view"); fi
  rm -rf "$build/sim_$view"
  if ! verilator --cc --exe --build -j 2 -O2 -Wall -Wno-fatal --top-module cell_color_distance \
      -Mdir "$build/sim_$view" -o bench -CFLAGS "-O2 -std=c++17" \
      "${sources[@]}" "$here/distance_bench.cpp" >"$build/sim_$view.log" 2>&1; then
    grep -E '%Error|error:' "$build/sim_$view.log" | head -5
    check "$view simulation" "build failed, see $build/sim_$view.log"
    summary+=(" $view not simulated")
    continue
  fi

  "$build/sim_$view/bench" --view $view --seed 1 >"$build/bench_$view.log" 2>&1
  status=$?
  head -n 12 "$build/bench_$view.log"
  line=$(grep -E "^$view: [0-9]+ exhaustive, [0-9]+ random, [0-9]+ corner vectors, [0-9]+ mismatches$" "$build/bench_$view.log")
  if [ -z "$line" ]; then
    check "$view simulation" "no result line, exit status $status"
    summary+=(" $view simulation ended without a result")
    continue
  fi
  read -r vectors mismatches < <(echo "$line" | awk '{print $2 + $4 + $6, $(NF - 1)}')
  summary+=(" $view $vectors vectors $mismatches mismatches")
  if [ $status -ne 0 ] || [ "$mismatches" -ne 0 ]; then
    check "$view simulation" "$mismatches mismatches, exit status $status"
  else
    check "$view simulation" pass
  fi
done

# miter -flatten is not used because its opt_expr -undriven ties every open
# CIN to x, and sat reads x as zero
miter="read_slang --top distance_reference $here/distance_reference.sv
  miter -equiv -make_outputs distance_reference cell_color_distance miter
  hierarchy -top miter
  flatten -wb
  sat -verify -prove trigger 0 -timeout 120 -show-ports miter"

rtl_proof() {
  local log=$1 view=$2
  shift 2
  yosys -l "$log" -p "
    read_slang --ignore-timing $* --top cell_color_distance $library/common_sim.vh $library/ccu2c_sim.vh $view
    hierarchy -top cell_color_distance
    flatten -wb
    $miter
  " >/dev/null 2>&1
}

netlist_proof() {
  local log=$1 netlist=$2
  yosys -l "$log" -p "
    read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v
    read_json $netlist
    hierarchy -top cell_color_distance
    flatten -wb
    $miter
  " >/dev/null 2>&1
}

verdict() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ] && grep -q '^SAT proof finished - no model found: SUCCESS!' "$log" \
      && ! grep -qE '^ERROR|Interrupted SAT solver' "$log"; then
    check "$name" pass
    summary+=(" $name decided equal")
  elif grep -q '^SAT proof finished - model found: FAIL!' "$log"; then
    grep -A40 'Signal Name' "$log" | grep -E '\\(in_|gold_|gate_)' | head -6
    check "$name" "counterexample, see $log"
    summary+=(" $name counterexample")
  else
    check "$name" "undecided or not run, see $log"
    summary+=(" $name undecided")
  fi
}

# the probe is exact only while its open CIN reads 0 (or 1), so each proof
# path must find a counterexample for both
probe_verdict() {
  local name=$1
  shift
  for log in "$@"; do
    if ! grep -q '^SAT proof finished - model found: FAIL!' "$log"; then
      check "$name" "an open CIN is not free, see $log"
      return
    fi
  done
  check "$name" pass
}

# rtl of both views, library CCU2C model elaborated in
for invert in 0 1; do
  rtl_proof "$build/probe_rtl_$invert.log" "$here/carry_probe.sv" -DPROBE_INVERT=$invert
done
probe_verdict "free carry, rtl path" "$build/probe_rtl_0.log" "$build/probe_rtl_1.log"

rtl_proof "$build/proof_fpga.log" "$fpga_view"
verdict "fpga rtl proof" $? "$build/proof_fpga.log"

rtl_proof "$build/proof_asic.log" "$asic_view"
verdict "asic rtl proof" $? "$build/proof_asic.log"

# synthesis folds logic behind an open CIN as if it read 0, so the netlist
# probe is written directly in the form that flow/carry_trim.py leaves
mkdir -p "$build/probe_netlist"
for invert in 0 1; do
  yosys -q -l "$build/probe_netlist/write_$invert.log" -p "
    read_verilog -lib -DNO_INCLUDES +/ecp5/cells_sim.v
    read_verilog -sv -DPROBE_CARRY_IN=1'bx -DPROBE_INVERT=$invert $here/carry_probe.sv
    hierarchy -top cell_color_distance
    proc
    select cell_color_distance
    write_json -selected $build/probe_netlist/final_$invert.json
  " >/dev/null 2>&1
  python3 "$here/carry_cells.py" free "$build/probe_netlist/final_$invert.json" "$build/probe_netlist/proof_$invert.json" \
    >"$build/probe_netlist/free_$invert.log" 2>&1
  netlist_proof "$build/probe_netlist_$invert.log" "$build/probe_netlist/proof_$invert.json"
done
probe_verdict "free carry, netlist path" "$build/probe_netlist_0.log" "$build/probe_netlist_1.log"

# netlist of the synthesis flow
netlist=$build/netlist
mkdir -p "$netlist"
yosys -q -l "$netlist/synth.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top cell_color_distance $carry_model $fpga_view
  synth_ecp5 -nowidelut -top cell_color_distance -run begin:map_gates
  techmap -map $root/flow/ecp5_carry_map.v
  synth_ecp5 -nowidelut -top cell_color_distance -run map_gates: -json $netlist/raw.json
" >/dev/null 2>&1 \
  && python3 "$root/flow/carry_trim.py" "$netlist/raw.json" "$netlist/final.json" >"$netlist/trim.log" 2>&1 \
  && python3 "$here/carry_cells.py" free "$netlist/final.json" "$netlist/proof.json" >"$netlist/free.log" 2>&1
status=$?
cat "$netlist/trim.log" "$netlist/free.log" 2>/dev/null
if [ $status -ne 0 ]; then
  check "netlist proof" "synthesis or netlist preparation failed, see $netlist"
elif ! grep -qE '^carry cells: .*[0-9]+ CCU2C' "$netlist/free.log"; then
  check "netlist proof" "no CCU2C left in the netlist"
else
  netlist_proof "$build/proof_netlist.log" "$netlist/proof.json"
  verdict "netlist proof" $? "$build/proof_netlist.log"
fi

finish
