#!/bin/sh
# Out-of-context timing of fabric_tx and credit_rx

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/fabric/ooc}
seed=${SEED:-1}
mkdir -p "$build"
cd "$build" || exit 1
export TMPDIR=/tmp

# Stand in for the gearing registers and the credit input delay, which need
# pads that an out-of-context run does not have. The gearing keeps its
# SCLK-side capture, so the fabric paths into the I/O registers are still
# timed. The delay passes its input through, so the flops that drive its
# controls are trimmed and not timed here.
cat >io_standin.v <<'EOF'
module ODDRX2F (input SCLK, input ECLK, input RST, input D3, input D2, input D1,
                input D0, output Q);
  reg [3:0] word;
  always @(posedge SCLK) word <= {D3, D2, D1, D0};
  assign Q = ^word;
endmodule

module IDDRX2F (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
                output Q3, output Q2, output Q1, output Q0);
  reg [3:0] word;
  always @(posedge SCLK) word <= {word[2:0], D};
  assign {Q3, Q2, Q1, Q0} = word;
endmodule

module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
              (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  assign Z = A;
  assign CFLAG = LOADN ^ MOVE ^ DIRECTION;
endmodule
EOF

# Clocks a third faster than 150 MHz and 50 MHz
cat >clocks_fabric_tx.py <<'EOF'
ctx.addClock("core_clk", 66.7)
ctx.addClock("fab_sclk", 200)
EOF
cat >clocks_credit_rx.py <<'EOF'
ctx.addClock("core_clk", 66.7)
ctx.addClock("crd_sclk", 200)
ctx.addClock("host_clk", 80)
EOF

rtl=$root/rtl/fpga
common="$rtl/enc_8b10b.v $rtl/async_fifo.v $rtl/keep_capture.v $root/rtl/lib/fpga/sync_cell.v"
failed=0

echo "Synthesizing fabric_tx"
yosys -q -l synth_fabric_tx.log -p "
  read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
  read_verilog -overwrite io_standin.v
  read_verilog $rtl/fabric_tx.v $common
  hierarchy -check -top fabric_tx
  synth_ecp5 -nowidelut -top fabric_tx -run coarse: -json fabric_tx.json" || failed=1

echo "Synthesizing credit_rx"
yosys -q -l synth_credit_rx.log -p "
  read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
  read_verilog -overwrite io_standin.v
  read_verilog $rtl/credit_rx.v $rtl/credit_rx_lane.v $rtl/dec_8b10b.v $rtl/trace_status_sync.v $common
  hierarchy -check -top credit_rx
  synth_ecp5 -nowidelut -top credit_rx -run coarse: -json credit_rx.json" || failed=1

echo "Placing and routing fabric_tx, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json fabric_tx.json --pre-pack clocks_fabric_tx.py -l pnr_fabric_tx.log \
  >/dev/null 2>&1 || failed=1

echo "Placing and routing credit_rx, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json credit_rx.json --pre-pack clocks_credit_rx.py -l pnr_credit_rx.log \
  >/dev/null 2>&1 || failed=1

# Report the final figures of each run; a missing line is a failure
for unit in fabric_tx credit_rx; do
  echo "$unit:"
  grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "pnr_$unit.log" | \
    sed 's/^Info:[[:space:]]*/  /'
  lines=$(grep "Max frequency for clock" "pnr_$unit.log" | tail -2)
  if [ -z "$lines" ]; then
    echo "  no timing report in $build/pnr_$unit.log"
    failed=1
  else
    echo "$lines" | sed 's/^[A-Za-z]*: /  /'
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: a run failed or a clock missed its target"
  exit 1
fi
echo "PASS: every clock met"
