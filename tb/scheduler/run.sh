#!/bin/sh
# Build and run the scheduler unit testbench
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LIBRARY=${LIBRARY:-behav}
CLASSES=${CLASSES:-3}
NAME=${LIBRARY}_$CLASSES

# Take the core RTL from CORE_RTL and build in BUILD_DIR when they are set,
# which lets a planted copy of the RTL run without touching rtl/
BUILD=${BUILD_DIR:-$ROOT/build/scheduler/tb}
CORE=${CORE_RTL:-$ROOT/rtl/core}
for file in cell_buffer.v credit_class.v scheduler.v; do
  if [ ! -f "$CORE/$file" ]; then
    echo "run: FAIL, no $file in $CORE"
    exit 1
  fi
done
echo "run: core RTL from $CORE"
mkdir -p "$BUILD"

# Take the block RAM model of the netlist run for the FPGA wrappers
PRIMITIVES=
if [ "$LIBRARY" = fpga ]; then
  PRIMITIVES="-y $ROOT/tb/netlist/ecp5"
fi

echo "run: building with Verilator, $LIBRARY wrappers, $CLASSES classes"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --Mdir "$BUILD/obj_$NAME" --top-module scheduler_tb -GCLASSES="$CLASSES" \
  "$ROOT/tb/scheduler/lint.vlt" -y "$ROOT/rtl/lib/$LIBRARY" $PRIMITIVES \
  "$CORE/cell_buffer.v" "$CORE/credit_class.v" "$CORE/scheduler.v" \
  "$ROOT/tb/scheduler/scheduler_tb.v" > "$BUILD/build_$NAME.log" 2>&1 || {
    tail -n 30 "$BUILD/build_$NAME.log"
    echo "run: FAIL, the testbench did not build"
    exit 1
  }

echo "run: simulating"
LOG=$BUILD/sim_$NAME.log
"$BUILD/obj_$NAME/Vscheduler_tb" | tee "$LOG"

# Pass when every failing check is a listed miss and every listed miss fails
MISSES=${KNOWN_MISSES:-$ROOT/tb/scheduler/known_misses.txt}
if [ ! -r "$MISSES" ]; then
  echo "run: FAIL, no list of known misses at $MISSES"
  exit 1
fi
SUMMARY=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$LOG" | tail -n 1)
if [ -z "$SUMMARY" ]; then
  echo "run: FAIL, no result line"
  exit 1
fi
grep '^  FAIL   ' "$LOG" | sed 's/^  FAIL   //' | sort -u > "$LOG.failing"
grep -v '^#' "$MISSES" | sed '/^$/d' | sort -u > "$LOG.listed"
comm -23 "$LOG.failing" "$LOG.listed" | sed 's/^/run: not a listed miss: /'
comm -13 "$LOG.failing" "$LOG.listed" | sed 's/^/run: listed miss now passes: /'
UNLISTED=$(comm -23 "$LOG.failing" "$LOG.listed" | wc -l)
PASSING=$(comm -13 "$LOG.failing" "$LOG.listed" | wc -l)
LISTED=$(wc -l < "$LOG.listed")
if [ "$UNLISTED" -ne 0 ] || [ "$PASSING" -ne 0 ]; then
  echo "run: FAIL, $SUMMARY, $UNLISTED failing checks not listed, $PASSING listed misses passing"
  exit 1
fi
echo "run: PASS, $SUMMARY, each failing check one of $LISTED listed misses"
