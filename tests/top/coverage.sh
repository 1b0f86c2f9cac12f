#!/usr/bin/env bash
# usage: tests/top/coverage.sh <build-dir> [views]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?usage: tests/top/coverage.sh <build-dir> [views]}
views=${2:-asic fpga}
bar=90
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in verilator verilator_coverage g++ make python3; do
  command -v $tool >/dev/null || { echo "coverage: $tool not found" >&2; exit 1; }
done

make -C "$root/model" BUILD="$build/model" >"$build/model-build.log" 2>&1 || {
  tail -20 "$build/model-build.log" >&2; echo "coverage: model library build FAILED" >&2; exit 1; }

# the harness never writes coverage, so a bound module calls a DPI writer from
# its final block, which runs when the harness finalizes the model.
cat >"$build/coverage_writer.sv" <<'SV'
module coverage_writer;
  import "DPI-C" function void coverage_write();
  final coverage_write();
endmodule

bind flowref_system coverage_writer u_coverage_writer ();
SV
cat >"$build/coverage_writer.cpp" <<'CPP'
#include "verilated.h"
#include "verilated_cov.h"

extern "C" void coverage_write()
{
    Verilated::threadContextp()->coveragep()->write("coverage.dat");
}
CPP

mapfile -t testbench < <("$root/tests/top/sources.sh")
failed=0
data=()

for view in $views; do
  case "$view" in asic|fpga) ;; *) echo "coverage: unknown view $view" >&2; exit 2 ;; esac
  work=$build/$view
  mkdir -p "$work"
  mapfile -t sources < <("$root/flow/filelist.sh" "$view")

  echo "coverage: building the $view view with line coverage"
  verilator --cc --exe --build -j 2 --top-module flowref_system -Mdir "$work/obj" \
    --coverage-line -Wno-fatal -Wno-lint -Wno-style --no-timing --x-assign unique --x-initial unique --x-initial-edge \
    -CFLAGS "-O1 -std=c++17 -I$root/tests/common -I$root/tests/top -I$root/model/include" \
    -LDFLAGS "$build/model/libflowref_model.a" \
    -o "$work/system_test" "$root"/sim/*.sv "${sources[@]}" "$root/tests/top/reset_ports.sv" "$build/coverage_writer.sv" \
    "${testbench[@]}" "$build/coverage_writer.cpp" \
    >"$work/verilator.log" 2>&1 || {
    grep -E '%Error|error:' "$work/verilator.log" | head -20 >&2
    echo "coverage: $view view build FAILED, see $work/verilator.log" >&2
    failed=$((failed + 1))
    continue
  }

  # the short run of every sequence and its extra coverage runs
  "$work/system_test" --list short >"$work/runs.txt" && [ -s "$work/runs.txt" ] || {
    echo "coverage: $view view lists no runs" >&2; exit 1; }
  "$work/system_test" --list coverage | sed 's/^/coverage-/' >>"$work/runs.txt" || {
    echo "coverage: $view view lists no runs" >&2; exit 1; }

  while read -r label keys options; do
    name=${label#coverage-}
    run=$work/$label
    mkdir -p "$run"
    rm -f "$run/coverage.dat"
    echo "coverage: $view view, $label"
    read -ra arguments <<<"$options"
    (cd "$run" && "$work/system_test" "${arguments[@]}" --sequence "$name" --view "$view" \
      +verilator+rand+reset+2 >system_test.log 2>&1 </dev/null) || true
    echo "  $(tail -n 1 "$run/system_test.log")"
    python3 "$root/tests/top/known_misses.py" --lenient --prefix "top-$name" --label "  $view view $label" \
      "$run/system_test.log" >"$run/settled.log" || true
    head -n -1 "$run/settled.log"
    if ! tail -n 1 "$run/settled.log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
      echo "coverage: $view view $label did not pass, see $run/system_test.log" >&2
      failed=$((failed + 1))
    fi
    if [ -s "$run/coverage.dat" ]; then
      data+=("$run/coverage.dat")
    else
      echo "coverage: $view view $label wrote no coverage data" >&2
      failed=$((failed + 1))
    fi
  done <"$work/runs.txt"
done

[ ${#data[@]} -gt 0 ] || { echo "coverage: no coverage data produced" >&2; exit 1; }

verilator_coverage --write "$build/merged.dat" "${data[@]}" >/dev/null
verilator_coverage --write-info "$build/merged.info" "$build/merged.dat" >/dev/null
[ -s "$build/merged.info" ] || { echo "coverage: verilator_coverage wrote no line data" >&2; exit 1; }

status=0
python3 - "$build/merged.info" "$root" "$bar" >"$build/summary.txt" <<'PY' || status=$?
import collections
import os
import sys

info_path, root, bar = sys.argv[1], sys.argv[2], float(sys.argv[3])
rtl = os.path.join(root, "rtl") + os.sep

lines = collections.defaultdict(dict)
current = None
for raw in open(info_path):
    raw = raw.strip()
    if raw.startswith("SF:"):
        path = os.path.normpath(raw[3:])
        current = path if path.startswith(rtl) else None
    elif raw.startswith("DA:") and current:
        number, count = raw[3:].split(",")[:2]
        previous = lines[current].get(int(number), 0)
        lines[current][int(number)] = max(previous, int(count))
    elif raw == "end_of_record":
        current = None

if not lines:
    sys.exit("coverage: no line of rtl/ in the coverage data")

# files without a coverage point hold no process, or are not part of flowref_system
known = set(lines)
missing = sorted(os.path.relpath(os.path.join(d, n), root) for d, _, ns in os.walk(rtl) for n in ns
                 if n.endswith(".sv") and os.path.join(d, n) not in known)
if missing:
    print("files without coverage points: " + ", ".join(missing))

def figures(paths):
    total = sum(len(lines[p]) for p in paths)
    hit = sum(sum(1 for c in lines[p].values() if c > 0) for p in paths)
    return hit, total

groups = collections.defaultdict(list)
for path in lines:
    groups[os.path.dirname(os.path.relpath(path, root))].append(path)

print("%-18s %8s %8s %8s" % ("directory", "lines", "covered", "percent"))
for group in sorted(groups):
    hit, total = figures(groups[group])
    print("%-18s %8d %8d %7.1f%%" % (group, total, hit, 100.0 * hit / total))
hit, total = figures(list(lines))
percent = 100.0 * hit / total
print("%-18s %8d %8d %7.1f%%" % ("total", total, hit, percent))

print("least covered files:")
ranked = sorted(lines, key=lambda p: figures([p])[0] / max(1, figures([p])[1]))
for path in ranked[:10]:
    hit, count = figures([path])
    print("  %-40s %5d of %5d  %5.1f%%" % (os.path.relpath(path, root), hit, count, 100.0 * hit / count))

if percent < bar:
    print("line coverage %.1f%% is below the %.0f%% bar" % (percent, bar))
    sys.exit(1)
print("line coverage %.1f%% meets the %.0f%% bar" % (percent, bar))
PY
cat "$build/summary.txt"

if [ $failed -ne 0 ] || [ $status -ne 0 ]; then
  echo "coverage: FAILED"
  exit 1
fi
echo "coverage: passed"
