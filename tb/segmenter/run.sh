#!/bin/sh
# Segmenter unit test
cd "$(dirname "$0")/../.." || exit 1

# Take the core RTL from CORE_RTL and build in BUILD_DIR when they are set,
# which lets a planted copy of the RTL run without touching rtl/
build=${BUILD_DIR:-build/segmenter/tb}
core=${CORE_RTL:-rtl/core}
classes=${CLASSES:-3}
if [ ! -f "$core/segmenter.v" ]; then
  echo "no segmenter RTL in $core"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "core RTL from $core"
sources="rtl/lib/behav/clock_gate.v rtl/lib/behav/sram_1r1w.v $core/secded_72_64.v
  $core/residue_store.v $core/residue_store_bank.v $core/residue_store_read.v
  $core/residue_store_encode.v $core/queue_state.v $core/age_scanner.v
  $core/packer.v $core/packer_fifo.v $core/segmenter_arbiter.v
  $core/segmenter_registers.v $core/segmenter.v"
mkdir -p $build
passed=0
failed=0

# Add up the closing line of one step, a missing line counts as a failure
tally() {
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$line" ]; then
    echo "$2: no result line"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# Add up the simulation's closing line, counting the listed misses as
# expected. A listed miss that passes, or a failure not listed, fails the step.
misses() {
  if [ ! -r "$1" ]; then
    echo "simulation: no list of known misses at $1"
    failed=$((failed + 1))
    return
  fi
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$2" | tail -1)
  if [ -z "$line" ]; then
    echo "simulation: no result line"
    failed=$((failed + 1))
    return
  fi
  grep -v '^#' "$1" | sed '/^$/d' | sort -u >"$2.listed"
  : >"$2.failing"
  while IFS= read -r check; do
    grep -qF "  FAIL: $check" "$2" && echo "$check" >>"$2.failing"
  done <"$2.listed"
  listed=$(wc -l <"$2.listed")
  missed=$(wc -l <"$2.failing")
  fails=$(echo "$line" | cut -d' ' -f3)
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  comm -23 "$2.listed" "$2.failing" | sed 's/^/  listed miss now passes: /'
  if [ "$missed" -ne "$listed" ] || [ "$fails" -ne "$missed" ]; then
    echo "simulation: $fails failed, $missed of $listed listed misses among them"
    failed=$((failed + 1 + fails - missed))
  else
    echo "simulation: $fails failed, each a listed miss"
  fi
}

echo "lint, two and three classes"
if verilator --lint-only -Wall --top-module segmenter tb/segmenter/lint.vlt $sources &&
   verilator --lint-only -Wall -GCLASSES=3 --top-module segmenter tb/segmenter/lint.vlt $sources; then
  echo "lint clean"
  passed=$((passed + 1))
else
  echo "lint FAILED"
  failed=$((failed + 1))
fi

echo "build the Verilator model, $classes classes"
if verilator --cc --exe --build -j 1 -Wno-fatal --top-module segmenter -GCLASSES=$classes \
     -CFLAGS "-O1 -DTB_CLASSES=$classes" --Mdir $build/obj_$classes tb/segmenter/lint.vlt $sources tb/models/residue_tail_check.v tb/segmenter/segmenter_tb.cpp \
     > $build/build.log 2>&1; then
  echo "simulate"
  $build/obj_$classes/Vsegmenter $build/cells.txt | tee $build/sim.log
  misses ${KNOWN_MISSES:-tb/segmenter/known_misses.txt} $build/sim.log
  echo "model check"
  python3 tb/segmenter/check_cells.py $build/cells.txt | tee $build/model.log
  tally $build/model.log "model check"
else
  tail -20 $build/build.log
  echo "build FAILED"
  failed=$((failed + 1))
fi

echo "SECDED code check"
if iverilog -g2012 -o $build/secded.vvp -s secded_check tb/segmenter/secded_check.v $core/secded_72_64.v; then
  vvp -n $build/secded.vvp | tee $build/secded.log
  tally $build/secded.log "SECDED check"
else
  echo "Icarus build FAILED"
  failed=$((failed + 1))
fi

echo "four-state reset check"
if iverilog -g2012 -o $build/xcheck.vvp -s segmenter_xcheck tb/segmenter/segmenter_xcheck.v $sources; then
  vvp -n $build/xcheck.vvp | tee $build/xcheck.log
  tally $build/xcheck.log "four-state check"
else
  echo "Icarus build FAILED"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
