// RGMII idle transmit testbench
`timescale 1ns/1ps
module rgmii_tx_tb;

  reg        tx_clk = 1'b0;
  reg        tx_clk90 = 1'b0;
  reg        tx_reset_n = 1'b0;
  wire       rgmii_txc;
  wire       rgmii_tx_ctl;
  wire [3:0] rgmii_txd;

  rgmii_tx dut (
    .tx_clk(tx_clk), .tx_clk90(tx_clk90), .tx_reset_n(tx_reset_n),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // Clocks 90 degrees apart
  always #4 tx_clk = ~tx_clk;

  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*64-1:0] name);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("  pass  %0s", name);
      end else begin
        failed = failed + 1;
        $display("  FAIL  %0s", name);
      end
    end
  endtask

  // Watch the pins once out of reset
  integer  busy_samples = 0;
  integer  txc_rises = 0;
  integer  late_rises = 0;
  realtime clock_rise;

  always @(posedge tx_clk)
    clock_rise = $realtime;

  always @(posedge rgmii_txc) begin
    txc_rises = txc_rises + 1;
    if ($realtime - clock_rise < 1.9 || $realtime - clock_rise > 2.1)
      late_rises = late_rises + 1;
  end

  always @(tx_clk)
    if (tx_reset_n && (rgmii_tx_ctl !== 1'b0 || rgmii_txd !== 4'd0))
      busy_samples = busy_samples + 1;

  initial begin
    $display("rgmii_tx_tb: idle transmit at 125 MHz");
    repeat (4) @(posedge tx_clk);
    tx_reset_n <= 1'b1;
    txc_rises = 0;
    late_rises = 0;
    repeat (1000) @(posedge tx_clk);
    check(busy_samples == 0, "TX_CTL low and TXD zero");
    check(txc_rises >= 999 && txc_rises <= 1001, "TXC at the transmit clock rate");
    check(late_rises == 0, "TXC rises 2 ns after the transmit clock");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
