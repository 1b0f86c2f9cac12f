#!/usr/bin/env bash
# usage: tests/unit/host_smoke/plants.sh [build-dir]
# Every planted fault in a copy of rtl/host must make run.sh fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/host/plants}
mkdir -p "$build"

plant() {
  local name=$1 from=$2 to=$3
  local copy=$build/$name
  rm -rf "$copy"
  cp -r "$root/rtl/host" "$copy"
  python3 - "$copy/usb_fifo_port.sv" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"plant: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY
  if HOST_RTL=$copy HOST_SMOKE_BUILD=$copy/smoke "$here/run.sh" >"$copy/run.log" 2>&1; then
    echo "plant $name: missed"
    return 1
  fi
  echo "plant $name: caught"
  grep -m 2 "FAIL" "$copy/smoke/run.log" || true
}

status=0
# TXE_N of the edge before decides whether the byte under WR_N moved, so a single-edge refusal
# repeats one byte and drops another
plant late_txe "assign taken = !wr_n_loaded && !txe_n_fall;" \
  "assign taken = !wr_n_loaded && !txe_n_seen;" || status=1
# receive room that ignores the bytes already under the strobe
plant room "assign rx_room = rx_level <= (RX_DEPTH_LOG2 + 1)'(RX_DEPTH - 3);" \
  "assign rx_room = rx_level <= (RX_DEPTH_LOG2 + 1)'(RX_DEPTH - 1);" || status=1
# every presented byte is counted as taken, so refused ones are lost
plant refused_lost "if (taken) commit_pointer <= commit_following;" \
  "if (!wr_n_loaded) commit_pointer <= commit_following;" || status=1
exit $status
