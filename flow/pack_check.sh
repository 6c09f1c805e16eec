#!/usr/bin/env bash
# Pack check of the FPGA top
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/fpga/fic_top.json}
log=${2:-build/fpga/pack.log}
lpf=${LPF:-constr/fic_top.lpf}
test -s "$netlist" || { echo "pack-check: $netlist is missing, run synthesis first"; exit 1; }
test -s "$lpf" || { echo "pack-check: $lpf is missing"; exit 1; }

echo "pack-check: packing $netlist with $lpf"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf "$lpf" \
  --json "$netlist" --pack-only --log "$log" > /dev/null 2>&1 || status=$?

# Fail on a tool error, an error line or a constraint that found no port
if [ "$status" -ne 0 ]; then
  grep -m 10 "ERROR" "$log" || tail -5 "$log"
  echo "pack-check: nextpnr exited with $status"
  exit 1
fi
if grep -E "ERROR|does not exist|unconstrained|not found" "$log"; then
  echo "pack-check: nextpnr reported problems, see $log"
  exit 1
fi

# Show the I/O and clock resources packed
grep -E "TRELLIS_IO|EHXPLLL|ECLKSYNCB|CLKDIVF|DP16KD|TRELLIS_FF|TRELLIS_COMB" "$log" || true
echo "pack-check: passed"
