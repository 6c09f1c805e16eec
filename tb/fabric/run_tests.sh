#!/bin/sh
# Fabric link unit tests

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/fabric}
mkdir -p "$build/vl" "$build/ivl"
cd "$build" || exit 1

# Take the FPGA RTL from FPGA_RTL and the primitive models from ECP5_SIM
# when they are set, for planted copies
fpga=${FPGA_RTL:-$root/rtl/fpga}
ecp5=${ECP5_SIM:-$root/sim/ecp5}

common="$fpga/enc_8b10b.v $fpga/dec_8b10b.v $root/rtl/lib/behav/sync_cell.v"
fifo="$fpga/async_fifo.v"
fabric="$root/tb/fabric/tb_fabric_tx.v $root/tb/models/fabric_rx_model.v $fpga/fabric_tx.v $fifo $root/sim/ecp5/ODDRX2F.v $common"
receiver="$root/tb/models/credit_tx_model.v $fpga/credit_rx.v $fpga/credit_rx_lane.v $fpga/keep_capture.v $fpga/trace_status_sync.v $fifo $ecp5/IDDRX2F.v $ecp5/DELAYF.v $common"
credit="$root/tb/fabric/tb_credit_rx.v $receiver"
phase="$root/tb/fabric/tb_credit_phase.v $receiver"
training="$root/tb/fabric/tb_credit_training.v $receiver"
check="$root/tb/fabric/tb_credit_check.v $receiver"
review="$root/tb/fabric/tb_credit_review.v $receiver"
fabric_review="$root/tb/fabric/tb_fabric_review.v $root/tb/models/fabric_rx_model.v $fpga/fabric_tx.v $fifo $root/sim/ecp5/ODDRX2F.v $common"
errors="$root/tb/fabric/tb_credit_errors.v $receiver"
report="$root/tb/fabric/tb_credit_report.v $receiver"
coding="$root/tb/fabric/tb_8b10b.v $common"
status="$root/tb/fabric/tb_fabric_status.v $fpga/fabric_status.v"

passed=0
failed=0
results=$build/results

# Keep one result line of the running step, for the tally
result() {
  echo "$1"
  case $1 in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  if [ -n "${step:-}" ]; then
    echo "$1" >>"$results/$step"
  fi
}

# Record one testbench run from its closing line. A run passes when every
# check that fails is one of the listed misses and every listed miss fails,
# so a miss that starts to pass, or a new failure, fails the run.
misses=${KNOWN_MISSES:-$root/tb/fabric/known_misses.txt}

record() {
  name=$1
  log=$2
  bench=${name%% *}
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ ! -r "$misses" ]; then
    result "FAIL $name (no list of known misses at $misses)"
    return
  fi
  grep -E '^FAIL ' "$log" | sed 's/^FAIL //' | sort -u >"$log.failing"
  grep -v '^#' "$misses" | awk -F' [|] ' -v bench="$bench" '$1 == bench {print $2}' | sort -u >"$log.listed"
  unlisted=$(comm -23 "$log.failing" "$log.listed" | wc -l)
  passing=$(comm -13 "$log.failing" "$log.listed" | wc -l)
  listed=$(wc -l <"$log.listed")
  printed=$(grep -cE '^FAIL ' "$log")
  if [ -z "$summary" ]; then
    result "FAIL $name (no summary line, see $log)"
  elif [ "$printed" -ne "$(echo "$summary" | cut -d' ' -f3)" ]; then
    result "FAIL $name ($summary, but $printed FAIL lines, see $log)"
  elif [ "$unlisted" -ne 0 ] || [ "$passing" -ne 0 ]; then
    comm -23 "$log.failing" "$log.listed" | sed 's/^/  not a listed miss: /'
    comm -13 "$log.failing" "$log.listed" | sed 's/^/  listed miss now passes: /'
    result "FAIL $name ($summary, $unlisted failures not listed, $passing listed misses passing, see $log)"
  elif [ "$listed" -ne 0 ]; then
    result "PASS $name ($summary, each failure one of its $listed listed misses)"
  else
    result "PASS $name ($summary)"
  fi
}

# Note a simulator that stopped with an error, a time-out or a signal
exited() {
  if [ "$2" -ne 0 ]; then
    echo "simulator exit status $2" >>"$1"
    echo "  simulator exit status $2"
  fi
}

run_verilator() {
  name=$1
  shift
  echo "Building $name with Verilator"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
       -O1 -j 2 -Mdir "vl/$name" --top-module "$name" "$@" >"vl/$name.build.log" 2>&1; then
    echo "Running $name with Verilator"
    rm -rf "vl/$name.run"
    mkdir -p "vl/$name.run"
    (cd "vl/$name.run" && timeout 600 "../$name/V$name" $RUN_ARGS) >"vl/$name.log" 2>&1
    exited "vl/$name.log" $?
    grep -E '^(PASS|FAIL)' "vl/$name.log" | sed 's/^/  /'
  else
    echo "  build failed" >"vl/$name.log"
  fi
  record "$name (Verilator)" "vl/$name.log"
}

run_icarus() {
  name=$1
  shift
  echo "Building $name with Icarus"
  if iverilog -g2012 -s "$name" -o "ivl/$name" "$@" >"ivl/$name.build.log" 2>&1; then
    echo "Running $name with Icarus"
    rm -rf "ivl/$name.run"
    mkdir -p "ivl/$name.run"
    (cd "ivl/$name.run" && timeout 1800 vvp -n "../$name") >"ivl/$name.log" 2>&1
    exited "ivl/$name.log" $?
    grep -E '^(PASS|FAIL)' "ivl/$name.log" | sed 's/^/  /'
  else
    echo "  build failed" >"ivl/$name.log"
  fi
  record "$name (Icarus)" "ivl/$name.log"
}

# Run only the fine sweep of the phase training when asked, outside CI:
# every tap of clock-to-data offset with the budget's closed eye, then with
# a far end whose data alone is invalid, then the CI sweep with lane 1 late
# by most of the far end's character of skew
if [ "${1:-}" = sweep ]; then
  RUN_ARGS="+step_ps=25 +invalid_ps=1100"
  run_verilator tb_credit_phase $phase
  echo "Running tb_credit_phase with Verilator, 400 ps invalid"
  (cd vl/tb_credit_phase.run && timeout 600 ../tb_credit_phase/Vtb_credit_phase +step_ps=25 +invalid_ps=400) \
    >vl/tb_credit_phase_400.log 2>&1
  grep -E '^(PASS|FAIL)' vl/tb_credit_phase_400.log | sed 's/^/  /'
  record "tb_credit_phase 400 ps (Verilator)" vl/tb_credit_phase_400.log
  echo "Running tb_credit_phase with Verilator, lane 1 late by 9 bits and 733 ps on odd steps"
  (cd vl/tb_credit_phase.run && timeout 600 ../tb_credit_phase/Vtb_credit_phase +lane_shift_ps=15736) \
    >vl/tb_credit_phase_skew.log 2>&1
  grep -E '^(PASS|FAIL)' vl/tb_credit_phase_skew.log | sed 's/^/  /'
  record "tb_credit_phase skew (Verilator)" vl/tb_credit_phase_skew.log
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# Lint the units
lint_units() {
  sources=""
  for unit in enc_8b10b dec_8b10b fabric_tx credit_rx credit_rx_lane keep_capture fabric_status async_fifo trace_status_sync; do
    sources="$sources $fpga/$unit.v"
  done
  sources="$sources $root/rtl/lib/fpga/sync_cell.v $root/sim/ecp5/ODDRX2F.v $root/sim/ecp5/IDDRX2F.v $root/sim/ecp5/DELAYF.v"
  for unit in enc_8b10b dec_8b10b fabric_tx credit_rx fabric_status; do
    echo "Linting $unit"
    if verilator --lint-only -Wall --top-module "$unit" $sources >"vl/lint_$unit.log" 2>&1; then
      result "PASS lint $unit"
    else
      result "FAIL lint $unit (see $build/vl/lint_$unit.log)"
    fi
  done
}

# Read the receiver's cell file of the Icarus run with the reference model's reader
check_cell_file() {
  echo "Reading the receiver's cell file with model/segmenter.py"
  if PYTHONPATH=$root python3 -c "
from model.segmenter import read_cells
cells = read_cells('ivl/tb_fabric_tx.run/fabric_cells_straight.txt')
print('  %d cells read' % len(cells))
raise SystemExit(0 if cells else 1)"; then
    result "PASS cell file format"
  else
    result "FAIL cell file format"
  fi
}

# Steps of the CI run, longest first. The cell file check reads what the
# Icarus run of tb_fabric_tx wrote, so it comes after that run.
steps="icarus-tb_credit_rx verilator-tb_credit_phase verilator-tb_credit_rx icarus-tb_fabric_tx
  verilator-tb_fabric_tx icarus-tb_credit_training icarus-tb_credit_check verilator-tb_fabric_status
  verilator-tb_credit_training verilator-tb_credit_check icarus-tb_fabric_review verilator-tb_fabric_review
  icarus-tb_credit_review verilator-tb_credit_review icarus-tb_credit_errors verilator-tb_credit_errors
  icarus-tb_credit_report verilator-tb_credit_report icarus-tb_8b10b lint cell-file"

# Run one step and keep its result lines
run_step() {
  step=$1
  rm -f "$results/$step"
  case $step in
    lint) lint_units ;;
    icarus-tb_8b10b) run_icarus tb_8b10b $coding ;;
    icarus-tb_fabric_tx) run_icarus tb_fabric_tx $fabric ;;
    icarus-tb_credit_rx) run_icarus tb_credit_rx $credit ;;
    icarus-tb_credit_training) run_icarus tb_credit_training $training ;;
    icarus-tb_credit_check) run_icarus tb_credit_check $check ;;
    icarus-tb_credit_errors) run_icarus tb_credit_errors $errors ;;
    verilator-tb_fabric_status) run_verilator tb_fabric_status $status ;;
    verilator-tb_fabric_tx) run_verilator tb_fabric_tx $fabric ;;
    verilator-tb_credit_rx) run_verilator tb_credit_rx $credit ;;
    verilator-tb_credit_phase) run_verilator tb_credit_phase $phase ;;
    verilator-tb_credit_training) run_verilator tb_credit_training $training ;;
    verilator-tb_credit_check) run_verilator tb_credit_check $check ;;
    icarus-tb_credit_review) run_icarus tb_credit_review $review ;;
    verilator-tb_credit_review) run_verilator tb_credit_review $review ;;
    icarus-tb_fabric_review) run_icarus tb_fabric_review $fabric_review ;;
    verilator-tb_fabric_review) run_verilator tb_fabric_review $fabric_review ;;
    verilator-tb_credit_errors) run_verilator tb_credit_errors $errors ;;
    icarus-tb_credit_report) run_icarus tb_credit_report $report ;;
    verilator-tb_credit_report) run_verilator tb_credit_report $report ;;
    cell-file) check_cell_file ;;
    *) echo "no step named $step"; return 1 ;;
  esac
}

# Count every step's result lines. A step that left none fails.
tally() {
  passed=0
  failed=0
  for name in $steps; do
    if [ ! -s "$results/$name" ]; then
      echo "FAIL $name (no result, the step did not finish)"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + $(grep -c '^PASS ' "$results/$name")))
    failed=$((failed + $(grep -vc '^PASS ' "$results/$name")))
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# Give the step names, run one step, clear the results, add them up, or run
# every step in turn when no argument is given. The Makefile runs the steps
# side by side.
mkdir -p "$results"
case ${1:-all} in
  steps) echo $steps ;;
  step) run_step "$2" ;;
  clear) rm -f "$results"/* ;;
  tally) tally ;;
  all)
    rm -f "$results"/*
    for name in $steps; do
      run_step "$name"
    done
    tally ;;
  *) echo "usage: run_tests.sh [steps | step NAME | clear | tally | sweep]"; exit 1 ;;
esac
