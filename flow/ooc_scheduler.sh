#!/bin/sh
# Out-of-context timing of the scheduler
set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SEED=${SEED:-1}
CLASSES=${CLASSES:-3}
BUILD=$ROOT/build/scheduler/ooc_c${CLASSES}_s$SEED
mkdir -p "$BUILD"
export TMPDIR=/tmp

echo "ooc_scheduler: synthesizing with yosys, $CLASSES classes"
yosys -q -l "$BUILD/yosys.log" -p "
  read_verilog $ROOT/rtl/lib/fpga/sram_1r1w.v $ROOT/rtl/lib/fpga/clock_gate.v
  read_verilog $ROOT/rtl/core/cell_buffer.v $ROOT/rtl/core/credit_class.v $ROOT/rtl/core/scheduler.v
  chparam -set CLASSES $CLASSES scheduler
  synth_ecp5 -nowidelut -top scheduler -json $BUILD/scheduler.json
  tee -o $BUILD/utilization.txt stat
"

# Refuse a netlist from which an ABC step crashed, even though yosys goes on
if grep -q "ABC: execution of command .* failed" "$BUILD/yosys.log"; then
  echo "ooc_scheduler: FAIL, an ABC step failed, see $BUILD/yosys.log"
  exit 1
fi

echo "ooc_scheduler: placing and routing with nextpnr, seed $SEED"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
  --json "$BUILD/scheduler.json" --freq 66.7 --seed "$SEED" \
  --report "$BUILD/report.json" --log "$BUILD/nextpnr.log" --quiet

echo "ooc_scheduler: checking the core clock"
grep -E "Info: Max frequency for clock" "$BUILD/nextpnr.log" | tail -n 1 > "$BUILD/fmax.txt"
if [ ! -s "$BUILD/fmax.txt" ]; then
  echo "ooc_scheduler: FAIL, no clock report in $BUILD/nextpnr.log"
  exit 1
fi
cat "$BUILD/fmax.txt"

# Pass only at 66.7 MHz or better, a third above the 50 MHz core clock
fmax=$(sed -E 's/.*: ([0-9.]+) MHz.*/\1/' "$BUILD/fmax.txt")
if ! awk -v f="$fmax" 'BEGIN { exit !(f + 0 >= 66.7) }'; then
  echo "ooc_scheduler: FAIL, $fmax MHz is below 66.7 MHz"
  exit 1
fi

echo "ooc_scheduler: utilization"
if ! grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$BUILD/nextpnr.log"; then
  echo "ooc_scheduler: FAIL, no utilization in $BUILD/nextpnr.log"
  exit 1
fi
echo "ooc_scheduler: PASS, $fmax MHz"
