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
"$BUILD/obj_$NAME/Vscheduler_tb" | tee "$BUILD/sim_$NAME.log"
grep -E "^[0-9]+ passed, 0 failed$" "$BUILD/sim_$NAME.log" > /dev/null
