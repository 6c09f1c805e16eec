#!/bin/sh
# Out-of-context timing of the segmenter
# Usage: [CLASSES=n] sh flow/ooc_segmenter.sh [segmenter|residue_store|packer] [seed]
set -e
cd "$(dirname "$0")/.."

top=${1:-segmenter}
seed=${2:-1}
classes=${CLASSES:-3}
build=build/segmenter/ooc-$top-c$classes-s$seed
mkdir -p $build
export TMPDIR=/tmp

echo "synthesis of $top, $classes classes"
case $top in
  packer) parameters="chparam -set MULTICAST 1 -set STATE_INDEX_BITS 10 -set STATE_BITS 51 packer" ;;
  segmenter) parameters="chparam -set CLASSES $classes segmenter" ;;
  *) parameters="" ;;
esac
yosys -q -l $build/yosys.log -p "
  read_verilog -sv rtl/lib/fpga/clock_gate.v rtl/lib/fpga/sram_1r1w.v
  read_verilog -sv rtl/core/secded_72_64.v rtl/core/residue_store.v rtl/core/residue_store_bank.v
  read_verilog -sv rtl/core/residue_store_read.v rtl/core/residue_store_encode.v
  read_verilog -sv rtl/core/queue_state.v rtl/core/age_scanner.v rtl/core/packer.v rtl/core/packer_fifo.v
  read_verilog -sv rtl/core/segmenter_arbiter.v rtl/core/segmenter_registers.v rtl/core/segmenter.v
  $parameters
  synth_ecp5 -nowidelut -top $top -json $build/$top.json
  tee -q -o $build/utilization.txt stat"
grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" $build/utilization.txt

echo "place and route, seed $seed"
status=0
nextpnr-ecp5 -q --out-of-context --85k --package CABGA381 --speed 8 \
  --placer static --router router2 \
  --json $build/$top.json --freq 66.7 --seed $seed \
  --log $build/nextpnr-seed$seed.log --report $build/report-seed$seed.json || status=$?
# Report the routed figure, never the placement estimate
if ! grep -q "Routing complete" $build/nextpnr-seed$seed.log; then
  echo "routing did not complete, see $build/nextpnr-seed$seed.log"
  exit 1
fi
sed -n '/Routing complete/,$p' $build/nextpnr-seed$seed.log | grep -E "Max frequency for clock" | tail -1
sed -n '/Critical path report for clock/,/ns routing/p' $build/nextpnr-seed$seed.log |
  grep -E "clk-to-q|setup| ns logic" | head -4
exit $status
