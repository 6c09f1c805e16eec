#!/usr/bin/env bash
# Cell buffer against the release RTL before the late pop clear
set -euo pipefail
cd "$(dirname "$0")/../.."

reference_commit=9eae6d8
out=${EQUIV_BUILD:-build/cell_buffer_equiv}
cycles=${CYCLES:-200000}
# Take a planted copy from CELL_BUFFER when it is set
design=${CELL_BUFFER:-rtl/core/cell_buffer.v}
mkdir -p "$out"

# Take the reference from the repository history
git cat-file -e "$reference_commit" || { echo "cell_buffer_equiv: commit $reference_commit is missing, a full clone is needed"; exit 1; }
git show "$reference_commit:rtl/core/cell_buffer.v" | sed 's/^module cell_buffer /module cell_buffer_reference /' > "$out/cell_buffer_reference.v"

# Run each seed with two and three classes
status=0
for classes in ${CLASS_SET:-2 3}; do
  for seed in ${SEEDS:-1 2}; do
    echo "cell_buffer_equiv: $classes classes, seed $seed, $cycles cycles"
    iverilog -g2012 -o "$out/sim" -Pcell_buffer_equiv_tb.CLASSES=$classes -Pcell_buffer_equiv_tb.SEED=$seed \
      -Pcell_buffer_equiv_tb.CYCLES=$cycles tb/scheduler/cell_buffer_equiv_tb.v "$design" \
      "$out/cell_buffer_reference.v" rtl/lib/behav/clock_gate.v rtl/lib/behav/sram_1r1w.v
    vvp -n "$out/sim" | tee "$out/classes$classes-seed$seed.log" | grep -v '\$finish'
    grep -q '^PASS$' "$out/classes$classes-seed$seed.log" || status=1
  done
done
[ "$status" -eq 0 ] && echo "cell_buffer_equiv: passed" || echo "cell_buffer_equiv: failed"
exit "$status"
