#!/bin/sh
# Short four-state run of the scheduler testbench
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/scheduler/icarus
mkdir -p "$BUILD"

echo "run_icarus: compiling with Icarus Verilog"
iverilog -g2005 -o "$BUILD/scheduler_tb.vvp" -y "$ROOT/rtl/lib/behav" \
  "$ROOT/rtl/core/cell_buffer.v" "$ROOT/rtl/core/credit_class.v" "$ROOT/rtl/core/scheduler.v" \
  "$ROOT/tb/scheduler/scheduler_tb.v"

echo "run_icarus: simulating the registers and startup cases"
vvp -n "$BUILD/scheduler_tb.vvp" +short | tee "$BUILD/short.log"
grep -E "^[0-9]+ passed, 0 failed$" "$BUILD/short.log" > /dev/null
