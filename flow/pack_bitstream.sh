#!/usr/bin/env bash
# usage: flow/pack_bitstream.sh <build-dir> [seed]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:?usage: flow/pack_bitstream.sh <build-dir> [seed]}
lpf=${LPF:-$root/constraints/flowref.lpf}

for tool in ecppack python3; do
  command -v $tool >/dev/null || { echo "pack_bitstream: $tool not found" >&2; exit 1; }
done

# flow/pnr_seeds.sh names the committed seed, or another one that meets every clock
seed=${2:-}
if [ -z "$seed" ]; then
  [ -s "$build/release_seed.txt" ] || {
    echo "pack_bitstream: no seed of $build meets every clock (no release_seed.txt), nothing is packed" >&2; exit 1; }
  seed=$(cat "$build/release_seed.txt")
fi
run=$build/pnr_seed$seed
rm -f "$build/flowref_top.bit"

python3 "$root/flow/pnr_summary.py" --lpf "$lpf" seed "$run" >"$build/bitstream_seed.txt" || {
  cat "$build/bitstream_seed.txt"
  echo "pack_bitstream: seed $seed does not meet every clock, nothing is packed" >&2
  exit 1
}

# a listed miss is reported with its reason, and fails once it is met
listed=$(sed -n 's/^bitstream-pack //p' "$root/tests/known_misses.txt")

echo "pack_bitstream: ecppack, seed $seed"
status=0
ecppack --input "$run/flowref_top.config" --bit "$build/flowref_top.bit" || status=$?
if [ $status -ne 0 ] || [ ! -s "$build/flowref_top.bit" ]; then
  [ -z "$listed" ] || echo "pack_bitstream: KNOWN MISS bitstream-pack: $listed" >&2
  echo "pack_bitstream: ecppack FAILED (exit $status), no bitstream" >&2
  exit 1
fi
if [ -n "$listed" ]; then
  echo "pack_bitstream: the bitstream packs, so bitstream-pack must leave tests/known_misses.txt" >&2
  exit 1
fi
echo "pack_bitstream: $build/flowref_top.bit from seed $seed"
