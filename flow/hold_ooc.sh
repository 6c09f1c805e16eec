#!/bin/sh
# Hold check of the out-of-context units

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
seed=${SEED:-1}
export TMPDIR=/tmp

# Copy a here-document of an out-of-context script, so the stand-ins stay the
# ones that script synthesizes with
extract() {
  sed -n "/$2 <<'$3'/,/^$3\$/p" "$1" | sed '1d;$d' > "$4"
  if [ ! -s "$4" ]; then
    echo "cannot extract $3 text from $1"
    exit 1
  fi
}

synthesize() {
  unit=$1
  out=$2
  case $unit in
    fabric_tx|credit_rx)
      extract flow/ooc_fabric.sh "cat >io_standin.v" EOF "$out/io_standin.v"
      rtl=rtl/fpga
      common="$rtl/enc_8b10b.v $rtl/async_fifo.v $rtl/keep_capture.v rtl/lib/fpga/sync_cell.v"
      if [ "$unit" = fabric_tx ]; then
        sources="$rtl/fabric_tx.v $common"
      else
        sources="$rtl/credit_rx.v $rtl/credit_rx_lane.v $rtl/dec_8b10b.v $rtl/trace_status_sync.v $common"
      fi
      yosys -q -l "$out/yosys.log" -p "
        read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
        read_verilog -overwrite $out/io_standin.v
        read_verilog $sources
        hierarchy -check -top $unit
        synth_ecp5 -nowidelut -top $unit -run coarse: -json $out/$unit.json"
      ;;
    eth_port)
      extract flow/ooc_ethernet.sh 'cat > "$out\/standin.v"' VERILOG "$out/standin.v"
      yosys -q -l "$out/yosys.log" -p "
        read_verilog rtl/lib/fpga/sync_cell.v rtl/fpga/async_fifo.v rtl/fpga/mac_rx.v
        read_verilog rtl/fpga/rgmii_rx.v rtl/fpga/eth_port.v $out/standin.v
        chtype -map IDDRX1F iddr_standin
        chtype -map DCCA dcca_standin
        synth_ecp5 -nowidelut -top eth_port -json $out/eth_port.json"
      ;;
    trace_ooc)
      extract flow/ooc_trace.sh 'cat > "$out\/standin.v"' VERILOG "$out/standin.v"
      yosys -q -l "$out/yosys.log" -p "
        read_verilog rtl/lib/fpga/sync_cell.v rtl/fpga/async_fifo.v rtl/fpga/trace_status_sync.v
        read_verilog rtl/fpga/trace_capture.v rtl/fpga/sdram_controller.v $out/standin.v
        chtype -map ODDRX1F oddr_standin
        chtype -map IDDRX1F iddr_standin
        synth_ecp5 -nowidelut -top trace_ooc -json $out/trace_ooc.json"
      ;;
    *)
      echo "unknown unit $unit; the units are fabric_tx, credit_rx, eth_port and trace_ooc"
      return 1
      ;;
  esac
}

# Take the clock targets of the out-of-context scripts
clocks() {
  case $1 in
    fabric_tx) printf 'ctx.addClock("core_clk", 66.7)\nctx.addClock("fab_sclk", 200)\n' ;;
    credit_rx) printf 'ctx.addClock("core_clk", 66.7)\nctx.addClock("crd_sclk", 200)\nctx.addClock("host_clk", 80)\n' ;;
    eth_port) printf 'ctx.addClock("rx_clk", 167)\nctx.addClock("core_clk", 67)\n' ;;
    trace_ooc)
      printf 'ctx.addClock("core_clk", 67)\nctx.addClock("sdram_clk", 133)\nctx.addClock("host_clk", 80)\n' ;;
  esac
}

units=${*:-fabric_tx credit_rx eth_port trace_ooc}
passed=0
failed=0
for unit in $units; do
  out=build/hold/$unit
  mkdir -p "$out"
  rm -f "$out/hold.txt" "$out/crossing.txt" "$out/setup.txt"

  # Port clocks are unrouted out of context, so they are taken as ideal
  export HOLD_REPORT="$out/hold.txt" CROSSING_REPORT="$out/crossing.txt" SETUP_REPORT="$out/setup.txt"
  export HOLD_IDEAL_PORT_CLOCKS=1
  start=$(date +%s)

  # Check the routed netlist of an earlier run again when RECHECK is set
  if [ -n "$RECHECK" ]; then
    echo "$unit: hold check of $out/routed.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/routed.json" \
      --run flow/post_route.py --log "$out/recheck.log" > /dev/null 2>&1
    echo "$unit: nextpnr exit $? after $(($(date +%s) - start)) s"
  else
    echo "$unit: synthesis"
    if ! synthesize "$unit" "$out"; then
      echo "$unit: synthesis failed, see $out/yosys.log"
      failed=$((failed + 1))
      continue
    fi
    clocks "$unit" > "$out/clocks.py"

    echo "$unit: place and route, seed $seed, hold check after routing"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
      --json "$out/$unit.json" --pre-pack "$out/clocks.py" \
      --post-route flow/post_route.py --write "$out/routed.json" \
      --log "$out/nextpnr.log" > /dev/null 2>&1
    echo "$unit: nextpnr exit $? after $(($(date +%s) - start)) s"
    sed -n '/Routing complete/,$p' "$out/nextpnr.log" | grep "Max frequency" | sed 's/^[A-Za-z]*: */  /'
  fi
  if flow/hold_gate.sh "$out/hold.txt" "$out/crossing.txt"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
