#!/bin/sh
# Hold and clock crossing check tests

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/hold/tests
mkdir -p "$out"
export TMPDIR=/tmp
passed=0
failed=0

record() {
  if [ "$1" = ok ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2: $3"
    failed=$((failed + 1))
  fi
}

synthesize() {
  name=$1
  top=$2
  shift 2
  yosys -q -l "$out/$name.yosys.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $top -json $out/$name.json"
}

# Route a netlist with the checks after routing; remaining arguments go to
# nextpnr ahead of the checks, and its exit status is left in route_status
route() {
  name=$1
  netlist=$2
  shift 2
  rm -f "$out/$name.txt" "$out/$name.crossing.txt" "$out/$name.setup.txt"
  route_status=0
  HOLD_REPORT=$out/$name.txt CROSSING_REPORT=$out/$name.crossing.txt SETUP_REPORT=$out/$name.setup.txt \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 \
    --json "$out/$netlist.json" --log "$out/$name.log" "$@" --post-route flow/post_route.py \
    > "$out/$name.out" 2>&1 || route_status=$?
}

# Expect the gate to pass or fail on one report, and the report to match a pattern
expect() {
  name=$1
  kind=$2
  want=$3
  pattern=$4
  case $kind in
    hold) report=$out/$name.txt ;;
    *) report=$out/$name.$kind.txt ;;
  esac
  if flow/hold_gate.sh "$report" > "$out/$name.$kind.gate" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$want" != any ] && [ "$got" != "$want" ]; then
    record bad "$name $kind" "gate says $got, expected $want"
  elif [ -n "$pattern" ] && ! grep -qE -- "$pattern" "$report"; then
    record bad "$name $kind" "report lacks '$pattern'"
  else
    record ok "$name $kind"
  fi
}

echo "synthesizing test designs"
synthesize clean gated_clock tests/hold/gated_clock.v
synthesize gated gated_clock "-DGATED tests/hold/gated_clock.v"
synthesize multiplier multiplier tests/hold/multiplier.v
synthesize multiplier_registered multiplier "-DREGISTERED tests/hold/multiplier.v"
synthesize clock_tree clock_tree rtl/fpga/clocks.v rtl/lib/fpga/sync_cell.v tests/hold/clock_tree.v
synthesize crossing crossing rtl/fpga/clocks.v rtl/fpga/async_fifo.v rtl/fpga/trace_status_sync.v \
  rtl/lib/fpga/sync_cell.v tests/hold/crossing.v
synthesize planted crossing "-DPLANTED" rtl/fpga/clocks.v rtl/fpga/async_fifo.v rtl/fpga/trace_status_sync.v \
  rtl/lib/fpga/sync_cell.v tests/hold/crossing.v
synthesize planted_pad crossing "-DPLANTED_PAD_RESET" rtl/fpga/clocks.v rtl/fpga/async_fifo.v \
  rtl/fpga/trace_status_sync.v rtl/lib/fpga/sync_cell.v tests/hold/crossing.v
synthesize receive receive_clocks rtl/fpga/rgmii_rx.v rtl/lib/fpga/sync_cell.v tests/hold/receive_clocks.v
synthesize receive_crowded receive_clocks "-DOTHER_CLOCKS" rtl/fpga/clocks.v rtl/fpga/rgmii_rx.v \
  rtl/lib/fpga/sync_cell.v tests/hold/receive_clocks.v
synthesize fabric_clock fabric_clock tests/hold/fabric_clock.v

# A clock gated in a LUT reaches its register late and must fail. The skew
# allowances in this file are test values, not data sheet figures.
echo "gated clock"
HOLD_GLOBAL_SKEW_NS=0.3 route gated gated --lpf tests/hold/gated_clock.lpf
expect gated hold fail "hold violations"

echo "clean clock"
HOLD_GLOBAL_SKEW_NS=0.3 route clean clean --lpf tests/hold/gated_clock.lpf
expect clean hold pass "result: PASS"
expect clean crossing pass "result: PASS"
expect clean setup any "^clock .*period 10.000 ns"

# The primary network has no delay data, so its skew allowance must be given
echo "clean clock without a skew allowance"
route clean_no_skew clean --lpf tests/hold/gated_clock.lpf
expect clean_no_skew hold fail "HOLD_GLOBAL_SKEW_NS is not given"

echo "out of context, port clocks refused"
route ooc_refused clean --out-of-context
expect ooc_refused hold fail "has no driver"
expect ooc_refused crossing fail "timing graph: clock net"

echo "out of context, port clocks ideal"
HOLD_IDEAL_PORT_CLOCKS=1 route ooc_ideal clean --out-of-context
expect ooc_ideal hold pass "taken as ideal"

echo "multiplier without registers"
HOLD_IDEAL_PORT_CLOCKS=1 route multiplier multiplier --out-of-context
expect multiplier hold pass "result: PASS"

echo "multiplier with registers in two clocks"
HOLD_IDEAL_PORT_CLOCKS=1 route multiplier_registered multiplier_registered --out-of-context
expect multiplier_registered hold fail "no timing table for MULT18X18D registers"

# PLLs, edge clocks, dividers, I/O registers and block RAM. The design samples
# core bits in the SDRAM and fabric clocks with no synchronizer, so those pairs
# stay in related hold timing.
echo "clock tree"
HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.2 route clock_tree clock_tree --lpf tests/hold/clock_tree.lpf
expect clock_tree hold pass "IOLOGIC"
expect clock_tree crossing fail "core_clk +sdram_clk +unsynchronized"

echo "clock tree, related skew not given"
HOLD_GLOBAL_SKEW_NS=0.3 route clock_tree_related clock_tree --lpf tests/hold/clock_tree.lpf
expect clock_tree_related hold fail "HOLD_RELATED_SKEW_NS is not given"

# Crossing FIFOs, synchronizers and a handshake between two clocks of one PLL
echo "clock crossings"
HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.3 route crossing crossing --lpf tests/hold/crossing.lpf
expect crossing crossing pass "sdram_clk +core_clk +handshake .* pass"
expect crossing hold pass "core_clk +sdram_clk +crossing checked"

echo "clock crossings with a planted unsynchronized path"
HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.3 route planted planted --lpf tests/hold/crossing.lpf
expect planted crossing fail "core_clk -> sdram_clk, unsynchronized"
expect planted hold any "core_clk +sdram_clk +related"

# The same designs packed only, as make crossing-structure checks the image,
# and one whose core register is reset straight from the board reset pin
for name in crossing planted planted_pad; do
  echo "clock crossing structure, $name"
  rm -f "$out/${name}_structure.crossing.txt"
  CROSSING_REPORT=$out/${name}_structure.crossing.txt nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/$name.json" --lpf tests/hold/crossing.lpf --run flow/crossing_structure.py \
    --log "$out/${name}_structure.log" > /dev/null 2>&1
done
expect crossing_structure crossing pass "structure only"
expect planted_structure crossing fail "core_clk -> sdram_clk, unsynchronized"
expect planted_pad_structure crossing fail "pads -> core_clk, unsynchronized, pad into an asynchronous reset"

# Six receive clocks from their pins through a DCCA each, alone and with the
# other clocks of the top, when nextpnr's global router leaves three unrouted
python3 tests/hold/receive_clocks_lpf.py constr/fic_top.lpf "$out/receive_clocks.lpf"
echo "receive clocks"
HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.3 route receive receive --lpf "$out/receive_clocks.lpf"
expect receive hold pass "IOLOGIC"
if [ "$(grep -cE '^  rgmii_rxc\[[0-5]\]\$TRELLIS_IO_IN .* global$' "$out/receive.txt")" -eq 6 ]; then
  record ok "receive six clocks on the global network"
else
  record bad "receive six clocks on the global network" "not every receive clock was traced to a global"
fi

# nextpnr's global router leaves three receive clocks unrouted here, and the
# checks must see that when the post-route global clock router is off
echo "receive clocks among the other clocks of the top, global clock router off"
GLOBAL_CLOCKS=0 HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.3 route receive_skipped receive_crowded \
  --lpf "$out/receive_clocks.lpf"
expect receive_skipped hold fail "rx_clk .*has no routing at all"

echo "receive clocks among the other clocks of the top"
rm -f "$out/receive_crowded.config" "$out/receive_crowded.bit"
HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.3 route receive_crowded receive_crowded \
  --lpf "$out/receive_clocks.lpf" --textcfg "$out/receive_crowded.config"
expect receive_crowded hold pass "IOLOGIC"
expect receive_crowded crossing pass "result: PASS"
if [ "$route_status" -eq 0 ] &&
   [ "$(grep -cE '^  rgmii_rxc\[[0-5]\]\$TRELLIS_IO_IN .* global$' "$out/receive_crowded.txt")" -eq 6 ]; then
  record ok "receive_crowded six clocks on the global network"
else
  record bad "receive_crowded six clocks on the global network" "nextpnr status $route_status, or a receive clock not on a global"
fi

# Require the added globals in the written configuration: the quadrant wires,
# a tap and a spine each, and the branches into the tiles
added=$(sed -n 's/^global_clocks: routing .* on global \([0-9]*\), .*/\1/p' "$out/receive_crowded.out")
if [ "$(echo "$added" | wc -w)" -ne 3 ]; then
  record bad "receive_crowded added globals" "expected 3 nets routed after nextpnr, got '$added'"
else
  record ok "receive_crowded added globals $(echo $added)"
fi
for index in $added; do
  branch=$(printf "HPBX%02d00" "$index")
  quadrants=$(grep -cE "^arc: G_[UL][LR]PCLK$index " "$out/receive_crowded.config")
  taps=$(grep -cE "^arc: [LR]_$branch G_VPTX${branch#HPBX}" "$out/receive_crowded.config")
  spines=$(grep -cE "^arc: G_VPTX${branch#HPBX} G_HPRX${branch#HPBX}" "$out/receive_crowded.config")
  branches=$(grep -cE "^arc: [^ ]+ G_$branch\$" "$out/receive_crowded.config")
  if [ "$quadrants" -eq 4 ] && [ "$taps" -gt 0 ] && [ "$spines" -gt 0 ] && [ "$branches" -gt 0 ]; then
    record ok "receive_crowded global $index in the configuration"
  else
    record bad "receive_crowded global $index in the configuration" \
      "$quadrants quadrant, $taps tap, $spines spine and $branches branch arcs"
  fi
done
if ecppack "$out/receive_crowded.config" "$out/receive_crowded.bit" > "$out/receive_crowded.pack" 2>&1 &&
   [ -s "$out/receive_crowded.bit" ]; then
  record ok "receive_crowded packs"
else
  record bad "receive_crowded packs" "see $out/receive_crowded.pack"
fi

# A clock pin that no free path reaches must fail both the check and nextpnr
echo "receive clocks, planted unreachable block RAM clock pin"
HOLD_GLOBAL_SKEW_NS=0.3 HOLD_RELATED_SKEW_NS=0.3 route receive_blocked receive_crowded \
  --lpf "$out/receive_clocks.lpf" --post-route tests/hold/block_clock_pin.py
expect receive_blocked hold fail "rx_clk is not routed to .*CLKA"
if [ "$route_status" -ne 0 ] && grep -q "cannot be reached from G_HPBX" "$out/receive_blocked.out"; then
  record ok "receive_blocked nextpnr fails"
else
  record bad "receive_blocked nextpnr fails" "nextpnr status $route_status, or no unreachable pin reported"
fi

# nextpnr times hold within a clock itself: a clock left on fabric routing skews
# a shift register, and both nextpnr and the check must report it
echo "clock on fabric routing, nextpnr's own hold analysis"
HOLD_GLOBAL_SKEW_NS=0.3 route fabric_clock fabric_clock --lpf tests/hold/gated_clock.lpf --no-promote-globals \
  --report "$out/fabric_clock.json"
expect fabric_clock hold fail "hold violations"
if grep -qE "^Info: [0-9]+ Hold/min time violations" "$out/fabric_clock.log" &&
   ! python3 scripts/pnr_summary.py "$out/fabric_clock.json" "$out/fabric_clock.log" --lpf tests/hold/gated_clock.lpf \
     > "$out/fabric_clock.summary" 2>&1 &&
   grep -q "nextpnr hold: FAIL" "$out/fabric_clock.summary"; then
  record ok "fabric_clock nextpnr"
else
  record bad "fabric_clock nextpnr" "nextpnr reported no hold violation, or the summary passed it"
fi
if python3 scripts/pnr_summary.py --self-test "$out/fabric_clock.json" "$out/fabric_clock.log" \
    --lpf tests/hold/gated_clock.lpf > "$out/fabric_clock.self_test" 2>&1; then
  record ok "summary self-test"
else
  record bad "summary self-test" "see $out/fabric_clock.self_test"
fi

# A run without a report path must stop nextpnr
echo "no report path"
if HOLD_REPORT= CROSSING_REPORT= SETUP_REPORT= nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 \
    --json "$out/clean.json" --lpf tests/hold/gated_clock.lpf --post-route flow/post_route.py \
    --log "$out/no_path.log" > /dev/null 2>&1; then
  record bad no_path "nextpnr passed without report paths"
else
  record ok no_path
fi

echo "missing reports"
rm -f "$out/missing.txt" "$out/missing.crossing.txt"
expect missing hold fail ""
expect missing crossing fail ""

echo "truncated reports"
head -n 5 "$out/clean.txt" > "$out/truncated.txt"
head -n 5 "$out/crossing.crossing.txt" > "$out/truncated.crossing.txt"
expect truncated hold fail ""
expect truncated crossing fail ""

echo "speed grade of the timing data differs"
HOLD_SPEED=6 HOLD_GLOBAL_SKEW_NS=0.3 route wrong_grade clean --lpf tests/hold/gated_clock.lpf
expect wrong_grade hold fail "check HOLD_SPEED"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
