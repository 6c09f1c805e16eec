#!/usr/bin/env bash
# Place and route of the FPGA top
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
netlist=${NETLIST:-build/fpga/fic_top.json}
# The heap placer is used because the static placer left about twice the routing
# congestion on this design and failed more clocks after placement.
placer=${PLACER:-heap}
out=${OUT:-build/fpga}
test -s "$netlist" || { echo "pnr: $netlist is missing, run synthesis first"; exit 1; }
mkdir -p "$out"

echo "pnr: seed $seed, $placer placer, $netlist"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --lpf constr/fic_top.lpf \
  --json "$netlist" \
  --textcfg "$out/fic_top-seed$seed.config" \
  --placer "$placer" \
  --seed "$seed" \
  --report "$out/report-seed$seed.json" \
  --placed-svg "$out/placed-seed$seed.svg" \
  --log "$out/pnr-seed$seed.log" > /dev/null 2>&1 || status=$?

# Summarize whenever a report exists, a failing clock included
if [ -s "$out/report-seed$seed.json" ]; then
  python3 scripts/pnr_summary.py "$out/report-seed$seed.json" "$out/pnr-seed$seed.log" || status=1
else
  grep -m 10 "ERROR" "$out/pnr-seed$seed.log" || tail -5 "$out/pnr-seed$seed.log"
fi
if [ "$status" -ne 0 ]; then
  echo "pnr: seed $seed failed"
  exit 1
fi
echo "pnr: seed $seed passed"
