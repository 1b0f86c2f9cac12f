#!/usr/bin/env bash
# usage: tests/unit/carry_map/run.sh [build-dir]
# PLANT=init or PLANT=trim runs against a planted copy of the flow file, and the run must then fail.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/carry_map}
known=${KNOWN_MISSES:-$root/tests/known_misses.txt}
rm -rf "$build/run"
mkdir -p "$build/run"
work=$build/run
results=$work/results.txt
: >"$results"

check() {
  python3 "$here/carry_check.py" "$@"
}

fail() {
  echo "FAIL $*" >>"$results"
}

# a check that exits non-zero without a FAIL line of its own has crashed
record() {
  local name=$1 output status
  shift
  output=$("$@" 2>"$work/stderr.txt")
  status=$?
  [ -z "$output" ] || echo "$output" >>"$results"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' <<<"$output"; then
    fail "$name exited $status: $(tail -n 1 "$work/stderr.txt")"
  fi
}

finish() {
  local failed passed proofs tried listed name reason
  tried=$(grep -cE '^(PASS|FAIL) proof ' "$results")
  [ "$tried" -ge "${expected_proofs:-1}" ] || fail "only $tried of ${expected_proofs:-some} proofs were run"
  failed=$(grep -c '^FAIL ' "$results")
  passed=$(grep -c '^PASS ' "$results")
  proofs=$(grep -c '^PASS proof ' "$results")
  listed=$(grep -E '^carry_map-' "$known" 2>/dev/null || true)
  while read -r name reason; do
    [ -n "$name" ] || continue
    if sed -n 's/^FAIL \([^:]*\).*/\1/p' "$results" | tr ' ' '-' | sed 's/^/carry_map-/' | grep -qx "$name"; then
      echo "KNOWN MISS $name: $reason"
      failed=$((failed - 1))
    else
      echo "FAIL $name is listed as a known miss but passed"
      failed=$((failed + 1))
    fi
  done <<<"$listed"
  grep '^FAIL ' "$results" | head -20
  echo "carry_map: $proofs proofs passed, $((passed - proofs)) other checks passed, $failed failed${PLANT:+ (PLANT=$PLANT)}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

for tool in yosys yosys-config nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { fail "tool $tool not found"; finish; }
done

map=$root/flow/ecp5_carry_map.v
trim=$root/flow/carry_trim.py
datdir=$(yosys-config --datdir)
models=("$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh")
for file in "$map" "$trim" "${models[@]}"; do
  [ -f "$file" ] || { fail "file $file missing"; finish; }
done

# planted faults
case ${PLANT:-} in
  "") ;;
  init)
    check plant --kind init --source "$map" --output "$work/ecp5_carry_map.v" || { fail "plant init not applied"; finish; }
    map=$work/ecp5_carry_map.v ;;
  trim)
    check plant --kind trim --source "$trim" --output "$work/carry_trim.py" || { fail "plant trim not applied"; finish; }
    trim=$work/carry_trim.py ;;
  *)
    fail "unknown PLANT=$PLANT"; finish ;;
esac

# bare $alu cells against their mapping
check alu-cases --out "$work/alu" --map "$map" --models "${models[@]}" || { fail "alu case generation"; finish; }
designs=(compare_subtract adders carry_compare counter carry_in_adder)
expected_proofs=$(python3 -c 'import json, sys; print(sum(len(group["mapped"]) for group in json.load(open(sys.argv[1]))))' \
  "$work/alu/cases.json")
expected_proofs=$((expected_proofs + ${#designs[@]}))
for script in "$work"/alu/*.ys; do
  group=$(basename "$script" .ys)
  yosys -q -l "$work/alu/$group.log" -s "$script" >/dev/null 2>&1 || fail "yosys proof run $group exited non-zero"
done
record "alu verdict" check alu-verdict --out "$work/alu"

# carry_trim rules on small netlists
record "trim rules" check trim-rules --trim "$trim" --out "$work/rules"

# an open pin must stay free in the netlist proof
record "control netlist" check control --out "$work/control"
record "control open pins" check open-x --top control "$work/control/control.json" "$work/control/control_free.json"
check equivalence-script --top control --name control-netlist --gate "$work/control/control_free.json" \
  --gold-command "read_rtlil $work/control/control_gold.il" --models "${models[@]}" --output "$work/control/proof.ys"
yosys -q -l "$work/control/proof.log" -s "$work/control/proof.ys" >/dev/null 2>&1 || fail "yosys control proof exited non-zero"
record "control verdict" check equivalence-verdict --name control-netlist --log "$work/control/proof.log" --expect-fail

# full flow on small designs
for top in "${designs[@]}"; do
  out=$work/$top
  mkdir -p "$out"

  if ! yosys -q -l "$out/synth.log" -p "
      read_slang --top $top $here/designs.sv
      synth_ecp5 -nowidelut -top $top -run begin:map_gates
      techmap -map $map
      synth_ecp5 -nowidelut -top $top -run map_gates: -json $out/raw.json
    " >/dev/null 2>&1; then
    fail "synthesis $top"
    continue
  fi
  python3 "$trim" "$out/raw.json" "$out/final.json" >"$out/trim.txt" 2>&1 || { fail "carry_trim $top exited non-zero"; continue; }
  record "trim check $top" check trim-check --name "$top" "$out/raw.json" "$out/final.json"

  record "open pins $top" check open-x --top "$top" "$out/final.json" "$out/free.json"
  check equivalence-script --top "$top" --name "$top" --gate "$out/free.json" \
    --gold-command "read_slang --top $top $here/designs.sv" --models "${models[@]}" --output "$out/proof.ys"
  yosys -q -l "$out/proof.log" -s "$out/proof.ys" >/dev/null 2>&1 || fail "yosys proof $top exited non-zero"
  record "proof verdict $top" check equivalence-verdict --name "$top" --log "$out/proof.log"

  for netlist in raw final; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --threads 1 \
      --json "$out/$netlist.json" --write "$out/$netlist.packed.json" -l "$out/$netlist.pack.log" --quiet \
      >/dev/null 2>&1 || fail "nextpnr pack $top $netlist"
  done
  record "pack check $top" check pack-check --top "$top" --raw "$out/raw.json" --final "$out/final.json" \
    --raw-packed "$out/raw.packed.json" --final-packed "$out/final.packed.json"
done

grep -vE '^(PASS|FAIL) ' "$results"
finish
