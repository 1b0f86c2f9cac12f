#!/bin/sh
# usage: murphi/run.sh [--planted] [--build DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
mode=check
while [ $# -gt 0 ]; do
  case "$1" in
    --planted) mode=planted; shift ;;
    --build) build=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
    *) echo "usage: $0 [--planted] [--build DIR]" >&2; exit 2 ;;
  esac
done
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

failures=0

# model NAME=VALUE ... : set the constants, build, run for at most five minutes
model() {
  source=$1
  shift
  name=$source
  : > "$build/constants.sed"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    name=${name}_$key$value
    echo "s/^  $key: .*/  $key: $value;/" >> "$build/constants.sed"
  done
  sed -f "$build/constants.sed" "$root/murphi/$source.m" > "$build/$name.m"
  for setting in "$@"; do
    key=${setting%%=*}
    if ! grep -q "^  $key: ${setting#*=};" "$build/$name.m"; then
      echo "FAIL $name constant $key not found"
      failures=$((failures + 1))
      return
    fi
  done

  start=$(date +%s)
  if ! rumur --threads 2 --counterexample-trace diff -o "$build/$name.c" "$build/$name.m" \
       > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name rumur did not generate a verifier"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL $name verifier did not compile"
    failures=$((failures + 1))
    return
  fi
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$build/$name.log" | tail -1)
  # the line after the trace heading names the failed assertion, error statement or read
  reason=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//; s/.*[0-9]: //')
  if [ -z "$reason" ]; then
    reason=$(grep -h -m1 'violated\|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')
  fi

  if [ $status -eq 124 ]; then
    echo "FAIL $name time-out after ${seconds}s"
    failures=$((failures + 1))
  elif [ $mode = check ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log" && [ -n "$states" ]; then
      echo "PASS $name states $states time ${seconds}s"
    else
      echo "FAIL $name states ${states:-?} time ${seconds}s: ${reason:-no verdict}"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "error(s) found" "$build/$name.log" && [ -n "$reason" ]; then
      echo "CAUGHT $name states $states time ${seconds}s: $reason"
    else
      echo "MISSED $name states ${states:-?} time ${seconds}s"
      failures=$((failures + 1))
    fi
  fi
}

# the pipeline model with the fix proposed for each of its counterexamples against the plan
fixes="GENERATION=1 WORD_COPY=1 REGISTER_TURN=1"

if [ $mode = check ]; then
  model dma_messages KIND=0 SHAPES=1
  model dma_messages KIND=0 SHAPES=2
  model dma_messages KIND=0 SHAPES=3
  model dma_messages KIND=0 SHAPES=4
  model dma_messages KIND=1 SHAPES=1
  model dma_messages KIND=1 SHAPES=3
  model dma_messages KIND=1 SHAPES=4
  model dma_messages KIND=2
  model dma_messages KIND=3
  model dma_messages KIND=3 SLOTS=4 SHAPES=3

  # channel 7 alone on every list shape with a failed burst, channels 6 and 7 together on chains
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=0 ERRORS=1 $fixes
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=4 ERRORS=1 PROGRESS_CHECK=1 $fixes
  model dma_pipeline KIND=3 ACTIVE=2 SHAPES=5 ERRORS=1 $fixes

  # register port: stop, DMA_NEXT and start on a running list, and DMA_NEXT alone for the latency
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=4 REGISTERS=1 $fixes
  model dma_pipeline KIND=3 ACTIVE=0 SHAPES=5 REGISTERS=2 $fixes

  # channel 4 with the frames of channel 5 from the environment, then both together
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=1 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=2 FRAMES_MASK=4 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=3 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=4 PROGRESS_CHECK=1 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=4 ERRORS=1 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=5 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=7 REGISTERS=2 $fixes
  model dma_pipeline KIND=1 ACTIVE=2 SHAPES=7 $fixes

  # channels 0 and 1, and 2 and 3, with frame pairs from the tokens of channels 4 and 5
  model dma_pipeline KIND=0 ACTIVE=1 SHAPES=1 $fixes
  model dma_pipeline KIND=0 ACTIVE=1 SHAPES=1 READ_PAIR=2 $fixes
  model dma_pipeline KIND=0 ACTIVE=1 SHAPES=2 FRAMES_MASK=4 $fixes
  model dma_pipeline KIND=0 ACTIVE=1 SHAPES=3 $fixes
  model dma_pipeline KIND=0 ACTIVE=1 SHAPES=4 PROGRESS_CHECK=1 $fixes
  model dma_pipeline KIND=0 ACTIVE=2 SHAPES=7 $fixes
else
  model dma_messages KIND=1 BUG=1 SHAPES=1
  model dma_messages KIND=3 BUG=1
  model dma_messages KIND=0 BUG=2 SHAPES=1
  model dma_messages KIND=1 BUG=2 SHAPES=1
  model dma_messages KIND=0 STOP_RULE=0 SHAPES=1
  model dma_messages KIND=0 STOP_RULE=1 SHAPES=3
  model dma_messages KIND=3 STOP_RULE=1 SLOTS=4 SHAPES=3
  model dma_messages KIND=0 REWIND_CHECK=0 SHAPES=1
  model dma_messages KIND=0 LIST_RULE=0 SHAPES=3

  # the plan as written, one proposed fix left out at a time
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=1 GENERATION=0 WORD_COPY=1 REGISTER_TURN=1
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=1 GENERATION=1 WORD_COPY=0 REGISTER_TURN=1
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=7 REGISTERS=2 GENERATION=1 WORD_COPY=1 REGISTER_TURN=0

  # planted bugs of the pipeline
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=4 BUG=1 $fixes
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=7 BURSTS=2 BUG=2 $fixes
  model dma_pipeline KIND=3 ACTIVE=0 SHAPES=5 REGISTERS=2 BUG=3 $fixes
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=7 BUG=4 $fixes
  model dma_pipeline KIND=3 ACTIVE=1 SHAPES=0 ERRORS=1 TURNS=4 BUG=5 $fixes
  model dma_pipeline KIND=0 ACTIVE=1 SHAPES=1 READ_PAIR=2 BUG=6 $fixes
  model dma_pipeline KIND=1 ACTIVE=1 SHAPES=1 BUG=7 $fixes
fi

if [ $failures -ne 0 ]; then
  echo "murphi: $failures failing"
  exit 1
fi
echo "murphi: all $mode runs as required"
