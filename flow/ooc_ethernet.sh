#!/bin/sh
# Out-of-context timing of eth_port
cd "$(dirname "$0")/.." || exit 1
out=build/ethernet/ooc
mkdir -p "$out"
export TMPDIR=/tmp

# Replace the input DDR register, the input delays and the clock buffer with
# fabric equivalents, because nextpnr cannot place any of them without a pad out of
# context. The pad timing is budgeted in the unit document instead.
cat > "$out/standin.v" <<'VERILOG'
module iddr_standin (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise;
  reg fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule

module dcca_standin (input CLKI, input CE, output CLKO);
  assign CLKO = CLKI;
endmodule

module delay_standin #(parameter DEL_MODE = "USER_DEFINED") (input A, output Z);
  assign Z = A;
endmodule
VERILOG

echo "synthesis"
yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/lib/fpga/sync_cell.v rtl/fpga/async_fifo.v rtl/fpga/mac_rx.v
  read_verilog rtl/fpga/rgmii_rx.v rtl/fpga/eth_port.v $out/standin.v
  chtype -map IDDRX1F iddr_standin
  chtype -map DCCA dcca_standin
  chtype -map DELAYG delay_standin
  synth_ecp5 -nowidelut -top eth_port -json $out/eth_port.json
  tee -o $out/cells.txt stat
" || exit 1
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$' "$out/cells.txt" | sort -u

# Ask a third more than the 125 MHz receive and 50 MHz core clocks
cat > "$out/clocks.py" <<'PYTHON'
ctx.addClock("rx_clk", 167)
ctx.addClock("core_clk", 67)
PYTHON

status=0
for seed in 1 2 3 4; do
  echo "place and route, seed $seed"
  log=$out/nextpnr_$seed.log
  if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json "$out/eth_port.json" --pre-pack "$out/clocks.py" --seed "$seed" \
      --report "$out/report_$seed.json" --log "$log" > /dev/null 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  grep -E 'Max frequency|Max delay' "$log" | tail -4 | sed 's/^[A-Za-z]*: */  /'

  # Count a seed without both clocks in its final report as failed
  passing=$(grep -E 'Max frequency' "$log" | tail -2 | grep -c -E "'(rx_clk|core_clk)'.*\(PASS")
  if [ "$passing" -ne 2 ]; then
    result=FAIL
    status=1
  fi
  echo "  seed $seed: $result"
done

exit $status
