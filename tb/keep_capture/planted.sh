#!/bin/sh
# Planted faults in the kept value capture
module=$1
library=$2
mkdir -p "$BUILD"

# Write a copy with one line changed
plant() {
  name=$1
  from=$2
  to=$3
  copy=$BUILD/$name.v
  sed "s/$from/$to/" "$module" > "$copy"
  if cmp -s "$module" "$copy"; then
    echo "planted $name: the line to change was not found"
    return 1
  fi
  echo "planted $name: $(diff "$module" "$copy" | grep '^>' | sed 's/^> *//')"
}

# Run the copy until a seed fails
run() {
  name=$1
  options=$2
  $IVERILOG -g2012 -Wno-timescale -s keep_capture_tb -o "$BUILD/$name" keep_capture_tb.v "$BUILD/$name.v" "$library" \
    || { echo "planted $name: does not build"; return 1; }
  for seed in $SEEDS; do
    log=$BUILD/$name-seed$seed.log
    timeout 600 nice -n 12 $VVP -n "$BUILD/$name" +seed=$seed +assertions=$ASSERTIONS $options > "$log" 2>&1
    grep '^keep_capture: error' "$log" | head -3
    if grep -q "^FAIL seed $seed: [1-9][0-9]* errors" "$log"; then
      echo "planted $name: caught on seed $seed, $(grep "^FAIL seed" "$log")"
      return 0
    fi
    grep -q "^PASS seed $seed:" "$log" || { echo "planted $name: seed $seed has no summary line"; return 1; }
    echo "planted $name: seed $seed passed"
  done
  echo "planted $name: not caught"
  return 1
}

caught=""
missed=""
for name in one_stage no_gate one_flop clocked_clear short_history; do
  options=""
  case $name in
    one_stage) plant $name 'kept <= data_stage\[2\];' 'kept <= data_stage[0];' ;;
    no_gate) plant $name 'load_stage\[2\] \&\& domain_running' 'load_stage[2]' ;;
    one_flop) plant $name 'load_stage\[2\] \&\& domain_running' 'load_stage[2] \&\& domain_seen.first' ;;
    clocked_clear) plant $name 'posedge clk or negedge keep_reset_n' 'posedge clk' ;;
    short_history)
      options="+late_tear=1"
      plant $name 'domain_running = .*;' 'domain_running = domain_seen_late;' ;;
  esac
  if [ $? -eq 0 ] && run $name "$options"; then
    caught="$caught $name"
  else
    missed="$missed $name"
  fi
done

echo "planted: caught${caught:- none}"
if [ -n "$missed" ]; then
  echo "planted: missed$missed"
  exit 1
fi
echo "planted: every planted copy was caught"
