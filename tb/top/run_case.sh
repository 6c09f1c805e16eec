#!/bin/sh
# Top-level case runner

root=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
build=${BUILD:-$root/build/top}
simulator=$build/obj/Vtop_tb
export PYTHONPATH=$root

# Give the case file and plusargs of one named case
settings() {
  case $1 in
    short_mix)        echo "tests/cases/short_mix.case +slow_card=17 +slow_rate=2.0 +limit_us=1500" ;;
    alternating)      echo "tests/cases/alternating.case +limit_us=1500" ;;
    multicast_class)  echo "tests/cases/multicast_class.case +limit_us=1500" ;;
    startup)          echo "tests/cases/short_mix.case +scenario=startup +limit_us=1500" ;;
    stalled_card)     echo "tests/cases/top_stalled_card.case +dead_card=9 +limit_us=3000" ;;
    in_phase)         echo "tests/cases/top_in_phase.case +limit_us=3000" ;;
    slow_card)        echo "tests/cases/top_slow_card.case +slow_card=5 +slow_rate=0.174 +limit_us=4000" ;;
    slow_share)       echo "tests/cases/top_slow_share.case +slow_card=5 +slow_rate=0.174 +limit_us=4000" ;;
    class_priority)   echo "tests/cases/top_class_priority.case +slow_card=5 +slow_rate=1.0 +limit_us=2500" ;;
    class_priority_fit) echo "tests/cases/top_class_priority_fit.case +slow_card=5 +slow_rate=1.0 +limit_us=2500" ;;
    lost_first_message) echo "tests/cases/top_lost_first_message.case +scenario=lost_first_message +held_frames=1 +limit_us=1500" ;;
    lost_first_message_classes2) echo "tests/cases/top_lost_first_message_classes2.case +scenario=lost_first_message +held_frames=1 +limit_us=1500" ;;
    multicast_cap)    echo "tests/cases/top_multicast_cap.case +slow_card=5 +slow_rate=0.174 +limit_us=3000" ;;
    lost_rx_clock)    echo "tests/cases/top_lost_clock.case +scenario=lost_rx_clock +cut_port=2 +cut_frame=1 +limit_us=3000" ;;
    lost_credit_link) echo "tests/cases/top_lost_link.case +scenario=lost_credit_link +reset_after_us=40 +limit_us=3000" ;;
    lost_credit_link_trained) echo "tests/cases/top_lost_link.case +scenario=lost_credit_link +reset_after_us=40 +crd_offset_ps=900 +crd_invalid_ps=1100 +training_checks +limit_us=3000" ;;
    core_reset)       echo "tests/cases/top_core_reset.case +scenario=core_reset +reset_after_us=40 +limit_us=3000" ;;
    reset_rx0)        echo "tests/cases/top_lost_link.case +scenario=domain_reset +reset_domain=0 +reset_after_us=30 +limit_us=3000" ;;
    reset_eth_tx)     echo "tests/cases/top_lost_link.case +scenario=domain_reset +reset_domain=6 +reset_after_us=30 +limit_us=3000" ;;
    reset_fab_tx)     echo "tests/cases/top_lost_link.case +scenario=domain_reset +reset_domain=8 +reset_after_us=30 +limit_us=3000" ;;
    reset_crd_rx)     echo "tests/cases/top_lost_link.case +scenario=domain_reset +reset_domain=9 +reset_after_us=30 +limit_us=3000" ;;
    reset_sdram)      echo "tests/cases/top_lost_link.case +scenario=domain_reset +reset_domain=10 +reset_after_us=30 +limit_us=3000" ;;
    trace)            echo "tests/cases/short_mix.case +scenario=trace +limit_us=1500" ;;
    epoch_change)     echo "tests/cases/top_lost_link.case +scenario=epoch_change +reset_after_us=25 +limit_us=3000" ;;
    connector_pull)   echo "tests/cases/top_connector_pull.case +scenario=connector_pull +phase_frames=60 +pulls=2 +pull_card=12 +reset_after_us=15 +link_down_us=10 +limit_us=3000" ;;
    mdio)             echo "tests/cases/short_mix.case +scenario=mdio +limit_us=1500" ;;
    host_paths)       echo "tests/cases/short_mix.case +scenario=host_paths +limit_us=3000" ;;
    alone_rx0)        echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=0 +reset_after_us=30 +limit_us=3000" ;;
    alone_rx1)        echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=1 +reset_after_us=30 +limit_us=3000" ;;
    alone_rx2)        echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=2 +reset_after_us=30 +limit_us=3000" ;;
    alone_rx3)        echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=3 +reset_after_us=30 +limit_us=3000" ;;
    alone_rx4)        echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=4 +reset_after_us=30 +limit_us=3000" ;;
    alone_rx5)        echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=5 +reset_after_us=30 +limit_us=3000" ;;
    alone_eth_tx)     echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=6 +reset_after_us=30 +limit_us=3000" ;;
    alone_fab_tx)     echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=8 +reset_after_us=30 +limit_us=3000" ;;
    alone_crd_rx)     echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=9 +reset_after_us=30 +limit_us=3000" ;;
    alone_sdram)      echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=10 +reset_after_us=30 +limit_us=3000" ;;
    alone_host)       echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=11 +reset_after_us=30 +limit_us=3000" ;;
    alone_host_clock) echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=11 +host_clock_stop +reset_after_us=30 +limit_us=3000" ;;
    host_clock_hold)  echo "tests/cases/short_mix.case +scenario=host_clock +host_clock_case=hold +limit_us=1500" ;;
    host_clock_request) echo "tests/cases/short_mix.case +scenario=host_clock +host_clock_case=request +limit_us=1500" ;;
    host_clock_command) echo "tests/cases/short_mix.case +scenario=host_clock +host_clock_case=command +limit_us=1500" ;;
    alone_rx0_cut_short) echo "tests/cases/top_reset_alone.case +scenario=reset_alone +reset_domain=0 +reset_after_us=30 +rx_cut_words=2 +limit_us=3000" ;;
    alone_core)       echo "tests/cases/top_reset_alone.case +scenario=core_reset +core_reset_extras +reset_after_us=30 +limit_us=3000" ;;
    sync_lost)        echo "tests/cases/short_mix.case +scenario=sync_lost +limit_us=1500" ;;
    invalid_class)    echo "tests/cases/short_mix.case +scenario=invalid_class +limit_us=1500" ;;
    sweep_last_message) echo "tests/cases/short_mix.case +scenario=sweep_last_message +limit_us=1500" ;;
    slot_pair)        echo "tests/cases/short_mix.case +scenario=slot_pair +limit_us=1500" ;;
    class_upset)      echo "tests/cases/top_lost_link.case +scenario=class_upset +limit_us=3000" ;;
    mdio_late_phy)    echo "tests/cases/short_mix.case +scenario=mdio +phy_delay_ns=380 +limit_us=1500" ;;
    mdio_expect)      echo "tests/cases/short_mix.case +scenario=mdio +plant_expect +limit_us=1500" ;;
    host_paths_expect) echo "tests/cases/short_mix.case +scenario=host_paths +plant_expect +limit_us=3000" ;;
    credit_wide_eye)  echo "tests/cases/short_mix.case +slow_card=17 +slow_rate=2.0 +crd_offset_ps=817 +crd_invalid_ps=200 +limit_us=1500" ;;
    group_move)       echo "tests/cases/top_group_move.case +scenario=group_move +old_group=7 +new_group=8 +reset_after_us=15 +limit_us=3000" ;;
    full_64)          echo "$build/cases/top_full_64.case +measure +limit_us=6000" ;;
    full_mix)         echo "$build/cases/top_full_mix.case +measure +limit_us=6000" ;;
    full_max)         echo "$build/cases/top_full_max.case +measure +limit_us=6000" ;;
    full_max_no_flush) echo "$build/cases/top_full_max.case +measure +flush_age_us=0 +limit_us=6000" ;;
    trace_load)       echo "$build/cases/top_full_64.case +scenario=trace_load +limit_us=4000" ;;
    trace_full)       echo "$build/cases/top_trace_full.case +scenario=trace_load +trace_behind=2048 +limit_us=12000" ;;
    trace_ring)       echo "$build/cases/top_trace_ring.case +scenario=trace_ring +trace_window=3072 +trace_chunk_max=320 +trace_pause_at_us=100 +trace_pause_us=400 +trace_burst=2000 +limit_us=8000" ;;
    trace_slow_host)  echo "$build/cases/top_trace_ring.case +scenario=trace_ring +trace_window=3072 +trace_size=900 +trace_pause_at_us=0 +trace_pause_us=300 +trace_record_ns=1333 +limit_us=8000" ;;
    trace_txe_hold)   echo "$build/cases/top_trace_full.case +scenario=trace_ring +trace_window=3072 +trace_size=900 +trace_pause_at_us=0 +trace_pause_us=300 +txe_hold_at_us=300 +txe_hold_us=1000 +limit_us=12000" ;;
    board_reset_trace) echo "tests/cases/short_mix.case +scenario=board_reset_trace +reset_after_us=20 +limit_us=1500" ;;
    trace_trigger)    echo "tests/cases/top_trace_trigger.case +scenario=trace_trigger +filter_value=2000000000000000 +filter_mask=3000000000000000 +trigger_value=0078000000000000 +trigger_mask=cffc000000000000 +trigger_count=6 +post_depth=40 +limit_us=3000" ;;
    trace_start)      echo "tests/cases/top_trace_trigger.case +scenario=trace_start +trace_mode=1 +filter_value=2000000000000000 +filter_mask=3000000000000000 +trigger_value=0078000000000000 +trigger_mask=cffc000000000000 +trigger_count=6 +post_depth=30 +limit_us=3000" ;;
    alone_rx0_expect) line=$(settings alone_rx0); echo "$line +plant_expect" ;;
    alone_eth_tx_expect) line=$(settings alone_eth_tx); echo "$line +plant_expect" ;;
    alone_fab_tx_expect) line=$(settings alone_fab_tx); echo "$line +plant_expect" ;;
    alone_crd_rx_expect) line=$(settings alone_crd_rx); echo "$line +plant_expect" ;;
    alone_sdram_expect) line=$(settings alone_sdram); echo "$line +plant_expect" ;;
    alone_host_expect) line=$(settings alone_host); echo "$line +plant_expect" ;;
    alone_host_clock_expect) line=$(settings alone_host_clock); echo "$line +plant_expect" ;;
    alone_core_expect) line=$(settings alone_core); echo "$line +plant_expect" ;;
    sync_lost_expect) line=$(settings sync_lost); echo "$line +plant_expect" ;;
    slot_pair_expect) line=$(settings slot_pair); echo "$line +plant_expect" ;;
    class_upset_expect) line=$(settings class_upset); echo "$line +plant_expect" ;;
    sweep_message_late) settings sweep_last_message | sed "s/+scenario=sweep_last_message /&+far_interval_ns=3000 /" ;;
    alone_rx0_cut_short_expect) line=$(settings alone_rx0_cut_short); echo "$line +plant_expect" ;;
    invalid_class_expect) line=$(settings invalid_class); echo "$line +plant_expect" ;;
    sweep_last_message_expect) line=$(settings sweep_last_message); echo "$line +plant_expect" ;;
    board_reset_trace_expect) line=$(settings board_reset_trace); echo "$line +plant_expect" ;;
    trace_slow_host_expect) line=$(settings trace_slow_host); echo "$line +plant_expect" ;;
    trace_txe_hold_expect) line=$(settings trace_txe_hold); echo "$line +plant_expect" ;;
    alone_rx0_cut_late) settings alone_rx0_cut_short | sed "s/+rx_cut_words=2 /+rx_cut_words=20 /" ;;
    sync_lost_no_resend) line=$(settings sync_lost); echo "$line +plant_no_resend" ;;
    connector_pull_1[3-7]_1[02])
      pull=${1#connector_pull_}
      line=$(settings connector_pull | sed -e 's/ +reset_after_us=[0-9]*//' -e 's/ +link_down_us=[0-9]*//')
      echo "$line +reset_after_us=${pull%_*} +link_down_us=${pull#*_}" ;;
    *)                echo "" ;;
  esac
}

# Give the model of one named case, the ring and two-class cases on their own builds
model_of() {
  case $1 in
    trace_ring|trace_slow_host*|trace_txe_hold*) echo "$build/ring/obj/Vtop_tb" ;;
    *_classes2) echo "$build/classes2/obj/Vtop_tb" ;;
    *)          echo "$simulator" ;;
  esac
}

# Run one case in its own folder and report its result
run_one() {
  name=$1
  line=$(settings "$name")
  if [ -z "$line" ]; then
    echo "FAIL $name (no such case)"
    return 1
  fi
  case_file=${line%% *}
  options=${line#* }
  work=$build/runs/$name
  rm -rf "$work"
  mkdir -p "$work"
  if [ ! -f "$case_file" ] && [ ! -f "$root/$case_file" ]; then
    echo "FAIL $name (case file $case_file missing)"
    return 1
  fi
  model=$(model_of "$name")
  if [ ! -x "$model" ]; then
    echo "FAIL $name (model $model not built)"
    return 1
  fi
  echo "=== $name: $case_file $options"
  start=$(date +%s)
  # Run from the checkout so that the check finds the model package
  (cd "$root" && "$model" +case="$case_file" +cells="$work/$name.cells" +rx_cells="$work/fabric_rx_all.cells" \
    $options $PLUSARGS) > "$work/$name.log" 2>&1
  grep -E '^(PASS|FAIL|RATE|\[)|passed, .* failed$' "$work/$name.log" | sed 's/^/  /'
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log" | tail -1)
  if [ -n "$summary" ] && [ "$(echo "$summary" | cut -d' ' -f3)" = "0" ]; then
    echo "PASS $name ($summary, ${seconds} s)"
    return 0
  fi
  echo "FAIL $name (${summary:-no summary line}, ${seconds} s, see $work/$name.log)"
  return 1
}

# Pass a case whose failing checks are exactly its listed misses, so a miss
# that starts to pass, or a new failure, fails it
misses=${KNOWN_MISSES:-$root/tb/top/known_misses.txt}

judge_misses() {
  name=$1
  log=$build/runs/$name/$name.log
  if [ ! -r "$misses" ]; then
    echo "FAIL $name (no list of known misses at $misses)"
    return 1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name (no summary line, see $log)"
    return 1
  fi
  grep -E '^FAIL ' "$log" | sed -e 's/^FAIL //' -e 's/ (at [0-9]* ps)$//' | sort -u > "$log.failing"
  grep -v '^#' "$misses" | awk -F' [|] ' -v name="$name" '$1 == name {print $2}' | sort -u > "$log.listed"
  comm -23 "$log.failing" "$log.listed" | sed 's/^/  not a listed miss: /'
  comm -13 "$log.failing" "$log.listed" | sed 's/^/  listed miss now passes: /'
  if [ -n "$(comm -3 "$log.failing" "$log.listed")" ]; then
    echo "FAIL $name ($summary, failures and listed misses differ)"
    return 1
  fi
  echo "PASS $name ($summary, each failure one of its $(wc -l < "$log.listed") listed misses)"
}

mode=$1
shift
passed=0
failed=0
if [ ! -x "$simulator" ]; then
  echo "FAIL simulator $simulator not built"
  echo "0 passed, $# failed"
  exit 1
fi
for name in "$@"; do
  case $name in
    full_*)
      mkdir -p "$build/cases"
      [ -f "$build/cases/top_full_max.case" ] || (cd "$root" && python3 tb/top/make_cases.py --full --out "$build/cases") ;;
    trace_load|trace_full|trace_ring|trace_slow_host*|trace_txe_hold*)
      mkdir -p "$build/cases"
      for generated in top_full_64 top_trace_full top_trace_ring; do
        [ -f "$build/cases/$generated.case" ] || (cd "$root" && python3 tb/top/make_cases.py --full --out "$build/cases")
      done ;;
  esac
  # A planted case passes when its checks catch the plant
  if [ "$mode" = planted ]; then
    if run_one "$name"; then
      echo "MISSED $name: the planted fault passed every check"
      failed=$((failed + 1))
    else
      echo "CAUGHT $name"
      passed=$((passed + 1))
    fi
  elif [ "$mode" = misses ]; then
    run_one "$name" > /dev/null
    if judge_misses "$name"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  elif run_one "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
