#!/usr/bin/env bash
# Planted copies of the cell buffer's late flag clear
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${PLANTED_BUILD:-build/cell_buffer_planted}
cycles=${CYCLES:-40000}
mkdir -p "$out"

# Plant one change in a copy, refusing a pattern that no longer matches
plant() {
  name=$1
  pattern=$2
  replacement=$3
  mkdir -p "$out/$name"
  if ! grep -qF "$pattern" rtl/core/cell_buffer.v; then
    echo "cell_buffer_planted: $name, pattern not found in rtl/core/cell_buffer.v"
    return 1
  fi
  python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4], 1))' \
    rtl/core/cell_buffer.v "$out/$name/cell_buffer.v" "$pattern" "$replacement"
  cp rtl/core/credit_class.v rtl/core/scheduler.v "$out/$name/"
}

status=0
plant no_mask "assign nonempty = nonempty_flags & ~emptied;" "assign nonempty = nonempty_flags;" || status=1
plant no_bypass "assign enq_empty = ~occupied_table[enq_queue] | enq_after_last;" \
  "assign enq_empty = ~occupied_table[enq_queue];" || status=1
plant no_refilled "wire       empty_write = deq_finish & deq_last & ~refilled;" \
  "wire       empty_write = deq_finish & deq_last;" || status=1
[ "$status" -eq 0 ] || { echo "cell_buffer_planted: failed"; exit 1; }

# Run the equivalence bench on each copy, which must fail
for name in no_mask no_bypass no_refilled; do
  echo "cell_buffer_planted: $name in the equivalence run, $cycles cycles"
  CELL_BUFFER="$out/$name/cell_buffer.v" CLASS_SET=3 SEEDS=1 CYCLES=$cycles EQUIV_BUILD="$out/equiv_$name" \
    tb/scheduler/cell_buffer_equiv.sh > "$out/equiv_$name.log" 2>&1
  # Count only a run that ended with mismatches, not one that failed to build
  summary=$(grep -m1 'mismatching cycles' "$out/equiv_$name.log")
  if [ -n "$summary" ] && ! echo "$summary" | grep -q ' 0 mismatching cycles'; then
    echo "CAUGHT $name: ${summary#cell_buffer_equiv: }, first at $(grep -m1 '^MISMATCH' "$out/equiv_$name.log" | cut -d' ' -f2-5)"
  else
    echo "MISSED $name: ${summary:-no summary line}"
    status=1
  fi
done

# Run the unit testbench on the copy without the mask, whose pop check must fail
echo "cell_buffer_planted: no_mask in the unit testbench"
if CORE_RTL="$PWD/$out/no_mask" BUILD_DIR="$PWD/$out/unit_no_mask" tb/scheduler/run.sh > "$out/unit_no_mask.log" 2>&1; then
  echo "MISSED no_mask in the unit testbench"
  status=1
elif grep -q "FAIL   every pop came in cycle 1" "$out/unit_no_mask.log"; then
  echo "CAUGHT no_mask: $(grep -c 'FAIL   every pop came in cycle 1' "$out/unit_no_mask.log") cases fail the pop check"
else
  echo "MISSED no_mask: the unit testbench failed without the pop check failing"
  status=1
fi

[ "$status" -eq 0 ] && echo "cell_buffer_planted: every plant caught" || echo "cell_buffer_planted: failed"
exit "$status"
