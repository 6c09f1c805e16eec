#!/usr/bin/env bash
# Scheduler against the RTL before the shrink, cycle by cycle
set -euo pipefail
cd "$(dirname "$0")/../.."

reference_commit=73e4c92
out=${EQUIV_BUILD:-build/scheduler_equiv}
cycles=${CYCLES:-100000}
# Take a planted copy of the core RTL from CORE_RTL when it is set
core=${CORE_RTL:-rtl/core}
mkdir -p "$out"

# Take the reference tree from the repository history, every module renamed
git cat-file -e "$reference_commit" || { echo "scheduler_equiv: commit $reference_commit is missing, a full clone is needed"; exit 1; }
for file in scheduler credit_class cell_buffer; do
  git show "$reference_commit:rtl/core/$file.v" |
    sed -E 's/^(module +|[[:space:]]*)(scheduler|credit_class|cell_buffer) #\(/\1\2_reference #(/' > "$out/${file}_reference.v"
done
renamed=$(grep -c '_reference #(' "$out"/*_reference.v | awk -F: '{ total += $2 } END { print total }')
if [ "$renamed" -ne 5 ]; then
  echo "scheduler_equiv: FAIL, renamed $renamed module lines of the reference, expected 5"
  exit 1
fi

# Give the reference the resume rule, which resumes at the first message
# taken instead of once every counter has been refreshed
if [ "$(grep -cF 'state != S_RUN && credit_link_up && all_refreshed' "$out/scheduler_reference.v")" -ne 1 ]; then
  echo "scheduler_equiv: FAIL, the resume condition of the reference was not found once"
  exit 1
fi
sed -i 's/state != S_RUN && credit_link_up && all_refreshed/state != S_RUN \&\& credit_link_up \&\& msg_take/' \
  "$out/scheduler_reference.v"

# Build and run each seed with two and three classes
status=0
for classes in ${CLASS_SET:-2 3}; do
  echo "scheduler_equiv: building with Verilator, $classes classes"
  build="$out/obj_$classes"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --x-assign 0 --x-initial 0 \
      --Mdir "$build" --top-module scheduler_equiv_tb -GCLASSES="$classes" -GCYCLES="$cycles" \
      tb/scheduler/lint.vlt -y rtl/lib/behav \
      "$core/cell_buffer.v" "$core/credit_class.v" "$core/scheduler.v" \
      "$out/cell_buffer_reference.v" "$out/credit_class_reference.v" "$out/scheduler_reference.v" \
      tb/scheduler/scheduler_equiv_tb.v > "$out/build_$classes.log" 2>&1; then
    tail -n 20 "$out/build_$classes.log"
    echo "scheduler_equiv: FAIL, the bench did not build"
    exit 1
  fi
  for seed in ${SEEDS:-1 2}; do
    log="$out/classes$classes-seed$seed.log"
    "$build/Vscheduler_equiv_tb" +seed=$seed | tee "$log" | grep -v -- '- V e r i l a t i o n'
    grep -q '^PASS$' "$log" || status=1
  done
done
[ "$status" -eq 0 ] && echo "scheduler_equiv: passed" || echo "scheduler_equiv: failed"
exit "$status"
