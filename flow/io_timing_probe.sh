#!/bin/sh
# Routed I/O figures of the FPGA units without the core

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/io_timing_probe}
seed=${SEED:-1}
mkdir -p "$build"
export TMPDIR=/tmp

# Stand in for the core with a little logic on every core port. The I/O
# registers, clocks and pads are those of fic_top, so their routes are the
# ones a full run starts from, but the fabric flops of the USB bridge are
# placed in a nearly empty device and their routes are shorter than in the
# full design.
cat >"$build/core_standin.v" <<'EOF'
module fic_core #(
  parameter CLASSES = 2
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             test_enable,
  input  wire [5:0]       port_valid,
  input  wire [6*36-1:0]  port_data,
  output wire [5:0]       port_ready,
  input  wire [5:0]       port_isolate,
  output wire             cell_valid,
  input  wire             cell_ready,
  output reg  [287:0]     cell_data,
  output reg              cell_last,
  input  wire             credit_valid,
  input  wire [55:0]      credit_data,
  input  wire             credit_link_up,
  input  wire             reg_req,
  input  wire             reg_write,
  input  wire [15:0]      reg_addr,
  input  wire [31:0]      reg_wdata,
  output reg              reg_ack,
  output wire             reg_error,
  output reg  [31:0]      reg_rdata,
  output reg              trace_valid,
  output reg  [63:0]      trace_header,
  output wire             core_ready
);
  reg [31:0] fold;
  assign port_ready = ~port_isolate;
  assign cell_valid = reset_n;
  assign reg_error = reg_write & test_enable;
  assign core_ready = credit_link_up;
  always @(posedge clk) begin
    if (cell_ready) begin
      cell_data <= {cell_data[286:0], ~cell_data[287] ^ fold[0]};
      cell_last <= ~cell_last;
    end
    fold <= {fold[30:0], ^port_data ^ ^port_valid ^ (credit_valid & ^credit_data) ^ ^reg_addr ^ ^reg_wdata};
    reg_ack <= reg_req & ~reg_ack;
    reg_rdata <= fold;
    trace_valid <= fold[1];
    trace_header <= {trace_header[62:0], fold[2]};
  end
endmodule
EOF

rtl=$root/rtl
sources=$(ls "$rtl"/fpga/*.v "$rtl"/lib/fpga/*.v | tr '\n' ' ')

echo "io_timing_probe: synthesizing fic_top with a stand-in core"
yosys -q -l "$build/synth.log" -p "
  read_verilog $sources $build/core_standin.v
  synth_ecp5 -nowidelut -top fic_top -json $build/probe.json" || { echo "io_timing_probe: synthesis failed"; exit 1; }

# Route the global clocks that nextpnr skips, as the full flow does, so the
# host PLL's feedback and bridge clock reach their pins
cat >"$build/probe_globals.py" <<EOF
import sys
sys.path.insert(0, "$root/flow")
import global_clocks
global_clocks.ctx = ctx
global_clocks.STRENGTH_LOCKED = STRENGTH_LOCKED
router = global_clocks.GlobalRouter()
router.run()
if router.errors:
    raise RuntimeError("io_timing_probe: " + "; ".join(router.errors))
EOF

echo "io_timing_probe: placing and routing, seed $seed"
cd "$root" || exit 1
rm -f "$build/io-timing.txt"
IO_TIMING_REPORT=$build/io-timing.txt nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --lpf constr/fic_top.lpf \
  --json "$build/probe.json" \
  --seed "$seed" \
  --post-route "$build/probe_globals.py" \
  --post-route flow/io_timing.py \
  --log "$build/pnr.log" > /dev/null 2>&1
status=$?

# The report is written after routing and before nextpnr judges the clocks,
# so a clock that misses here does not stop the report. Without a report the
# run failed before routing ended.
if [ ! -s "$build/io-timing.txt" ]; then
  echo "io_timing_probe: nextpnr stopped before the report (status $status), see $build/pnr.log"
  exit 1
fi
echo "io_timing_probe: nextpnr status $status, clocks of this stand-in design:"
tac "$build/pnr.log" | awk '/Max frequency for clock/ { if (!seen[$6]++) print "  " $0 }' | sed 's/Info: //; s/ERROR: //'
cat "$build/io-timing.txt"
python3 flow/io_timing.py --gate "$build/io-timing.txt"
