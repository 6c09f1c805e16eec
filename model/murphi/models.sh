#!/bin/sh
# Murphi model runs
#
# usage: models.sh all | mutant | cases
set -u
build=${BUILD:-../../build/murphi}
limit=${TIME_LIMIT:-300}
cases_file=${CASES:-../../tests/cases/residue_counterexamples.txt}
passed=0
failed=0
mkdir -p "$build"

pass() { echo "$1: PASS, $2"; passed=$((passed + 1)); }
fail() { echo "$1: FAIL, $2"; failed=$((failed + 1)); }

# Check one variant. EXPECT is "clean" or text the counterexample must contain.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  # Write the variant
  cp "$model" "$build/$name.m"
  for expression in "$@"; do
    sed -i -e "$expression" "$build/$name.m"
  done
  if [ $# -gt 0 ] && cmp -s "$model" "$build/$name.m"; then
    fail "$name" "the edit changed nothing"
    return
  fi

  # Generate and compile the verifier
  echo "$name: generating from $model"
  if ! rumur --quiet --threads 1 --output "$build/$name.c" "$build/$name.m" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    fail "$name" "does not build"
    return
  fi

  # Run under the time limit
  echo "$name: checking, limit $limit s"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  found=$(grep -A2 'error trace for' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')
  if [ -z "$found" ]; then
    found=$(grep -m 1 'liveness property .* violated' "$build/$name.log" | sed 's/^[[:space:]]*//')
  fi

  # Judge the verdict
  if [ $status -eq 124 ]; then
    fail "$name" "timed out after $limit s"
  elif [ -z "$states" ]; then
    fail "$name" "no state count in the log, status $status"
  elif [ "$expect" = clean ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      pass "$name" "no error, $states ($seconds s)"
    else
      fail "$name" "status $status: $found"
    fi
  elif [ $status -ne 0 ] && echo "$found" | grep -q "$expect"; then
    pass "$name" "counterexample after $states ($seconds s): $found"
  else
    fail "$name" "expected a counterexample \"$expect\", status $status: $found"
  fi
}

# Configurations of the pipeline model
set_multicast_pair() {
  multicast_pair="$build/multicast_pair_$1.m"
  cp packer_pipeline.m "$multicast_pair"
  sed -i -e 's/^  UNICAST_ENTRIES: 2;/  UNICAST_ENTRIES: 1;/' \
         -e 's/^  MULTICAST_ENTRIES: 1;/  MULTICAST_ENTRIES: 2;/' \
         -e 's/^  UNICAST_REQUESTS: 3;/  UNICAST_REQUESTS: 2;/' \
         -e 's/^  MULTICAST_REQUESTS: 3;/  MULTICAST_REQUESTS: 4;/' "$multicast_pair"
}

# Two counters and a multicast cell that charges both, for the resume rules.
# The share is one cell, and no SYNC or message is lost, to stay in the time
# limit. The one-counter run keeps the losses.
set_resume_pair() {
  resume_pair="$build/resume_pair_$1.m"
  cp sync_resend.m "$resume_pair"
  sed -i -e 's/^  COUNTERS: 1;/  COUNTERS: 2;/' \
         -e 's/^  MULTICAST: false;/  MULTICAST: true;/' \
         -e 's/^  SHARE: 2;/  SHARE: 1;/' \
         -e 's/^  LIMIT_MODULO: 8;/  LIMIT_MODULO: 4;/' \
         -e 's/^  SYNC_LOSSES: 1;/  SYNC_LOSSES: 0;/' \
         -e 's/^  MESSAGE_LOSSES: 1;/  MESSAGE_LOSSES: 0;/' "$resume_pair"
}

suite_all() {
  check protocol residue_protocol.m clean
  check unicast_pair packer_pipeline.m clean
  set_multicast_pair all
  check multicast_pair "$multicast_pair" clean
  check sync sync_resend.m clean
  set_resume_pair all
  check resume_pair "$resume_pair" clean
}

suite_mutant() {
  set_multicast_pair mutant

  # Plan as written, then planted bugs
  check protocol_plan residue_protocol.m "two writes on one bank write port" \
    's/BUFFER_WHILE_PENDING: true/BUFFER_WHILE_PENDING: false/'
  check protocol_skip_buffer residue_protocol.m "stale residue merged" \
    's/MULTICAST_READS_BUFFER: true/MULTICAST_READS_BUFFER: false/'
  check protocol_no_compare residue_protocol.m "younger match read the bank" \
    's/^              matched := true;/              matched := false;/'
  check pipeline_plan packer_pipeline.m "two writes on one bank write port" \
    's/BUFFER_WHILE_PENDING: true/BUFFER_WHILE_PENDING: false/'
  check pipeline_no_compare "$multicast_pair" "stale residue reached S" \
    's/return last_match(packer, entry) != STAGE_R;/return false;/' \
    's/match := last_match(packer, entry);/match := STAGE_R;/'
  check pipeline_compare_skips_latency packer_pipeline.m "stale residue reached S" \
    's/COMPARE_FIRST: STAGE_L1/COMPARE_FIRST: STAGE_D/'
  check pipeline_compare_nearest packer_pipeline.m "stale residue reached S" \
    's/COMPARE_LAST: STAGE_W/COMPARE_LAST: STAGE_L1/'
  check pipeline_compare_nearest_multicast "$multicast_pair" "stale residue reached S" \
    's/COMPARE_LAST: STAGE_W/COMPARE_LAST: STAGE_L1/' 's/^  UNICAST_REQUESTS: 2;/  UNICAST_REQUESTS: 0;/'
  check pipeline_compare_skips_write packer_pipeline.m "undefined read data reached S" \
    's/COMPARE_LAST: STAGE_W/COMPARE_LAST: STAGE_E/'
  check pipeline_skip_buffer packer_pipeline.m "undefined read data reached S" \
    's/MULTICAST_READS_BUFFER: true/MULTICAST_READS_BUFFER: false/'
  check pipeline_read_beside_write packer_pipeline.m "undefined read data reached S" \
    's/  return last_match(packer, pipe\[packer\]\[STAGE_R\].entry) = STAGE_W;/  return false;/'

  # SYNC handshake: plan as written, then planted bugs
  check sync_plan sync_resend.m 'liveness property "data can flow again" violated' \
    's/RESEND: true/RESEND: false/'
  check sync_restart_at_send sync_resend.m "data of a reset core before its restart SYNC" \
    's/RESTART_UNTIL_ANSWER: true/RESTART_UNTIL_ANSWER: false/'
  check sync_copies_after_answer sync_resend.m 'invariant "credit exact" failed' \
    's/COPIES_END_AT_ANSWER: true/COPIES_END_AT_ANSWER: false/'
  check sync_old_answer sync_resend.m "data of a reset core before its restart SYNC" \
    's/ANSWER_NAMES_SYNC: true/ANSWER_NAMES_SYNC: false/'
  check sync_no_refresh sync_resend.m deadlock \
    's/FAR_END_REFRESH: true/FAR_END_REFRESH: false/' 's/MESSAGE_LOSSES: 1;/MESSAGE_LOSSES: 0;/'

  # Resume rules: the rule of waiting for every counter, then planted bugs
  set_resume_pair mutant
  check resume_every_counter "$resume_pair" "data cell after an outage's epoch change before its SYNC" \
    's/RESUME_EACH_COUNTER: true/RESUME_EACH_COUNTER: false/'
  check resume_before_answer "$resume_pair" "cell sent beyond the far end's space" \
    's/^  state := WAIT;/  state := RUN;/'
  check resume_old_limits "$resume_pair" "cell sent beyond the far end's space" \
    's/CLEAR_LIMITS: true/CLEAR_LIMITS: false/'
  check resume_link_unconfirmed "$resume_pair" "data cell after an outage's epoch change before its SYNC" \
    's/LINK_NEEDS_MESSAGE: true/LINK_NEEDS_MESSAGE: false/'
}

# Witness traces for cases that are legal but must be replayed
suite_cover() {
  check cover_both_write packer_pipeline.m "both packers write" \
    '$a invariant "both packers write" !(pipe[UNICAST][STAGE_W].valid \& pipe[MULTICAST][STAGE_W].valid);'
  check cover_buffer_full packer_pipeline.m "write buffer full" \
    '$a invariant "write buffer full" !(buffer_count = BUFFER_DEPTH \& pipe[MULTICAST][STAGE_W].valid \& pipe[UNICAST][STAGE_W].valid);'
}

case "${1:-all}" in
  all) suite_all ;;
  mutant) suite_mutant ;;
  cases)
    suite_mutant
    suite_cover
    if [ $failed -eq 0 ]; then
      python3 trace2stimulus.py "$build" > "$cases_file.new" && mv "$cases_file.new" "$cases_file" \
        && echo "cases: wrote $cases_file"
    fi
    ;;
  *) echo "usage: $0 all | mutant | cases"; exit 2 ;;
esac

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
