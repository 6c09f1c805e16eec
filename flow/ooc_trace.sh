#!/bin/sh
# Out-of-context timing of trace_capture and sdram_controller
cd "$(dirname "$0")/.." || exit 1
out=build/trace/ooc
mkdir -p "$out"
export TMPDIR=/tmp

# Replace the I/O registers with fabric flops, because nextpnr cannot place
# them without a pad out of context. The pad timing is budgeted in the
# SDRAM unit document instead.
cat > "$out/standin.v" <<'VERILOG'
module oddr_standin (input SCLK, input RST, input D0, input D1, output reg Q);
  reg second;
  always @(posedge SCLK) begin
    Q <= D0 ^ RST;
    second <= D1;
  end
endmodule

module iddr_standin (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  reg rise;
  reg fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin
    Q0 <= rise ^ RST;
    Q1 <= fall;
  end
endmodule

module trace_ooc (
  input  wire        core_clk,
  input  wire        core_reset_n,
  input  wire        sdram_clk,
  input  wire        sdram_reset_n,
  input  wire        host_clk,
  input  wire        host_reset_n,
  input  wire        trace_valid,
  input  wire [63:0] trace_header,
  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  output wire        reg_error,
  input  wire        readout_request,
  input  wire [15:0] readout_count,
  input  wire [3:0]  readout_tag,
  output wire        readout_valid,
  output wire [68:0] readout_data,
  input  wire        readout_ready,
  output wire [38:0] pins,
  input  wire [15:0] dq_in
);
  wire        record_valid;
  wire [63:0] record_data;
  wire        record_ready;
  wire [9:0]  record_level;
  wire [96:0] ring_status;

  trace_capture capture (
    .clk(core_clk), .reset_n(core_reset_n), .trace_valid(trace_valid),
    .trace_header(trace_header), .reg_select(reg_select), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .reg_error(reg_error), .sdram_clk(sdram_clk), .sdram_reset_n(sdram_reset_n),
    .record_valid(record_valid), .record_data(record_data), .record_ready(record_ready),
    .record_level(record_level), .ring_status(ring_status));

  sdram_controller controller (
    .clk(sdram_clk), .reset_n(sdram_reset_n),
    .record_valid(record_valid),
    .record_data(record_data), .record_ready(record_ready), .record_level(record_level),
    .ring_status(ring_status), .host_clk(host_clk), .host_reset_n(host_reset_n),
    .readout_request(readout_request), .readout_count(readout_count),
    .readout_tag(readout_tag), .readout_valid(readout_valid), .readout_data(readout_data),
    .readout_ready(readout_ready), .sdram_clk(pins[38]), .sdram_cke(pins[37]),
    .sdram_cs_n(pins[36]), .sdram_ras_n(pins[35]), .sdram_cas_n(pins[34]),
    .sdram_we_n(pins[33]), .sdram_ba(pins[32:31]), .sdram_a(pins[30:18]),
    .sdram_dqm(pins[17:16]), .sdram_dq_out(pins[15:0]), .sdram_dq_oe(),
    .sdram_dq_in(dq_in));
endmodule
VERILOG

echo "synthesis"
yosys -q -l "$out/yosys.log" -p "
  read_verilog rtl/lib/fpga/sync_cell.v rtl/fpga/async_fifo.v rtl/fpga/trace_status_sync.v
  read_verilog rtl/fpga/trace_capture.v rtl/fpga/sdram_controller.v $out/standin.v
  chtype -map ODDRX1F oddr_standin
  chtype -map IDDRX1F iddr_standin
  synth_ecp5 -nowidelut -top trace_ooc -json $out/trace_ooc.json
  tee -o $out/cells.txt stat
" || exit 1
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$' "$out/cells.txt" | sort -u

# Ask a third more than the 50 MHz core, 100 MHz SDRAM and 60 MHz host clocks
cat > "$out/clocks.py" <<'PYTHON'
ctx.addClock("core_clk", 67)
ctx.addClock("sdram_clk", 133)
ctx.addClock("host_clk", 80)
PYTHON

status=0
for seed in 1 2 3 4; do
  echo "place and route, seed $seed"
  log=$out/nextpnr_$seed.log
  if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json "$out/trace_ooc.json" --pre-pack "$out/clocks.py" --seed "$seed" \
      --report "$out/report_$seed.json" --log "$log" > /dev/null 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  grep -E 'Max frequency|Max delay' "$log" | tail -9 | sed 's/^[A-Za-z]*: */  /'

  # Count a seed without all three clocks in its final report as failed
  passing=$(grep -E 'Max frequency' "$log" | tail -3 |
            grep -c -E "'(core_clk|sdram_clk|host_clk)'.*\(PASS")
  if [ "$passing" -ne 3 ]; then
    result=FAIL
    status=1
  fi
  echo "  seed $seed: $result"
done

exit $status
