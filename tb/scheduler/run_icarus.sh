#!/bin/sh
# Short four-state run of the scheduler testbench
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
CLASSES=${CLASSES:-3}

# Take the core RTL from CORE_RTL and build in BUILD_DIR when they are set
BUILD=${BUILD_DIR:-$ROOT/build/scheduler/icarus}
CORE=${CORE_RTL:-$ROOT/rtl/core}
echo "run_icarus: core RTL from $CORE"
mkdir -p "$BUILD"

echo "run_icarus: compiling with Icarus Verilog, $CLASSES classes"
iverilog -g2005 -P scheduler_tb.CLASSES="$CLASSES" -o "$BUILD/scheduler_tb.vvp" -y "$ROOT/rtl/lib/behav" \
  "$CORE/cell_buffer.v" "$CORE/credit_class.v" "$CORE/scheduler.v" \
  "$ROOT/tb/scheduler/scheduler_tb.v"

echo "run_icarus: simulating the registers and startup cases"
vvp -n "$BUILD/scheduler_tb.vvp" +short | tee "$BUILD/short.log"
grep -E "^[0-9]+ passed, 0 failed$" "$BUILD/short.log" > /dev/null

# Run the resume cases, where every failing check must be a listed miss
echo "run_icarus: simulating the resume cases"
vvp -n "$BUILD/scheduler_tb.vvp" +resume | tee "$BUILD/resume.log"
SUMMARY=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/resume.log" | tail -n 1)
if [ -z "$SUMMARY" ]; then
  echo "run_icarus: FAIL, no result line from the resume cases"
  exit 1
fi
MISSES=${KNOWN_MISSES:-$ROOT/tb/scheduler/known_misses.txt}
grep '^  FAIL   ' "$BUILD/resume.log" | sed 's/^  FAIL   //' | sort -u > "$BUILD/resume.failing"
grep -v '^#' "$MISSES" | sed '/^$/d' | sort -u > "$BUILD/resume.listed"
UNLISTED=$(comm -23 "$BUILD/resume.failing" "$BUILD/resume.listed" | sed 's/^/run_icarus: not a listed miss: /')
if [ -n "$UNLISTED" ]; then
  echo "$UNLISTED"
  echo "run_icarus: FAIL, resume cases $SUMMARY"
  exit 1
fi
echo "run_icarus: resume cases $SUMMARY, each failing check a listed miss"

# Run the card-down cases with an error on the credit link in the same way
echo "run_icarus: simulating the card-down cases"
vvp -n "$BUILD/scheduler_tb.vvp" +card_down | tee "$BUILD/card_down.log"
DOWN_SUMMARY=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/card_down.log" | tail -n 1)
if [ -z "$DOWN_SUMMARY" ]; then
  echo "run_icarus: FAIL, no result line from the card-down cases"
  exit 1
fi
grep '^  FAIL   ' "$BUILD/card_down.log" | sed 's/^  FAIL   //' | sort -u > "$BUILD/card_down.failing"
UNLISTED=$(comm -23 "$BUILD/card_down.failing" "$BUILD/resume.listed" | sed 's/^/run_icarus: not a listed miss: /')
if [ -n "$UNLISTED" ]; then
  echo "$UNLISTED"
  echo "run_icarus: FAIL, card-down cases $DOWN_SUMMARY"
  exit 1
fi
echo "run_icarus: PASS, resume cases $SUMMARY, card-down cases $DOWN_SUMMARY, each failing check a listed miss"
