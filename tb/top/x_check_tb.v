// Four-state output check after reset
`timescale 1ps / 1ps
module x_check_tb;

  integer passed = 0;
  integer failed = 0;

  reg osc_25m = 1'b0;
  reg board_reset_n;
  reg rx_clock = 1'b0;

  // Assert the board reset from unknown, so that a flop that it holds before
  // its clock starts (the SDRAM set-up flag) sees the falling edge
  initial #1 board_reset_n = 1'b0;

  always #20000 osc_25m = !osc_25m;
  always #4000 rx_clock = !rx_clock;

  wire [5:0]  rgmii_txc;
  wire [5:0]  rgmii_tx_ctl;
  wire [23:0] rgmii_txd;
  wire [15:0] fab_lane;
  wire        fab_clk;
  wire        crd_clk;
  wire [1:0]  crd_lane;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;
  wire        usb_clk;
  wire [7:0]  usb_data;
  wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  pullup (mdio);

  // Keep the PHYs idle with their receive clocks running
  fic_top dut (
    .osc_25m(osc_25m), .board_reset_n(board_reset_n),
    .rgmii0_rxc(rx_clock), .rgmii0_rx_ctl(1'b0), .rgmii0_rxd(4'd0),
    .rgmii0_txc(rgmii_txc[0]), .rgmii0_tx_ctl(rgmii_tx_ctl[0]), .rgmii0_txd(rgmii_txd[3:0]),
    .rgmii1_rxc(rx_clock), .rgmii1_rx_ctl(1'b0), .rgmii1_rxd(4'd0),
    .rgmii1_txc(rgmii_txc[1]), .rgmii1_tx_ctl(rgmii_tx_ctl[1]), .rgmii1_txd(rgmii_txd[7:4]),
    .rgmii2_rxc(rx_clock), .rgmii2_rx_ctl(1'b0), .rgmii2_rxd(4'd0),
    .rgmii2_txc(rgmii_txc[2]), .rgmii2_tx_ctl(rgmii_tx_ctl[2]), .rgmii2_txd(rgmii_txd[11:8]),
    .rgmii3_rxc(rx_clock), .rgmii3_rx_ctl(1'b0), .rgmii3_rxd(4'd0),
    .rgmii3_txc(rgmii_txc[3]), .rgmii3_tx_ctl(rgmii_tx_ctl[3]), .rgmii3_txd(rgmii_txd[15:12]),
    .rgmii4_rxc(rx_clock), .rgmii4_rx_ctl(1'b0), .rgmii4_rxd(4'd0),
    .rgmii4_txc(rgmii_txc[4]), .rgmii4_tx_ctl(rgmii_tx_ctl[4]), .rgmii4_txd(rgmii_txd[19:16]),
    .rgmii5_rxc(rx_clock), .rgmii5_rx_ctl(1'b0), .rgmii5_rxd(4'd0),
    .rgmii5_txc(rgmii_txc[5]), .rgmii5_tx_ctl(rgmii_tx_ctl[5]), .rgmii5_txd(rgmii_txd[23:20]),
    .fab_lane(fab_lane), .fab_clk(fab_clk), .crd_clk(crd_clk), .crd_lane(crd_lane),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n));

  usb_fifo_host host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n));

  credit_tx_model credit (.lane_out(crd_lane), .clock_out(crd_clk));

  // Gather the control outputs, data buses left out
  wire [36+36+18+3+9+2+13+2+4-1:0] control = {
    rgmii_txc, rgmii_tx_ctl, rgmii_txd,
    fab_lane, fab_clk, mdc,
    phy_reset_n,
    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
    sdram_ba, sdram_a, sdram_dqm,
    usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n};

  // Name the first unknown bit
  task name_bit(input integer position);
    begin
      if (position >= 87)
        $display("  unknown on an RGMII transmit pin (bit %0d)", position);
      else if (position >= 69)
        $display("  unknown on fab_lane, fab_clk or mdc (bit %0d)", position);
      else if (position == 68)
        $display("  unknown on phy_reset_n");
      else if (position >= 4)
        $display("  unknown on an SDRAM control pin (bit %0d)", position);
      else
        $display("  unknown on a USB FIFO control pin (bit %0d)", position);
    end
  endtask

  integer samples;
  integer unknown_samples;
  integer position;
  time    first_unknown;

  initial begin
    $display("x_check_tb: control outputs after reset in four-state simulation");
    #(1000000);
    board_reset_n = 1'b1;
    $display("board reset released at 1 us");

    // Let the PLLs lock and every domain leave reset
    #(19000000);
    if ($test$plusargs("plant_unknown"))
      force dut.usb_oe_n = 1'bx;
    samples = 0;
    unknown_samples = 0;
    first_unknown = 0;
    repeat (4000) begin
      #(5000);
      samples = samples + 1;
      if (^control === 1'bx) begin
        if (unknown_samples == 0) begin
          first_unknown = $time;
          for (position = 0; position < 111; position = position + 1)
            if (control[position] === 1'bx || control[position] === 1'bz)
              name_bit(position);
        end
        unknown_samples = unknown_samples + 1;
      end
    end
    if (unknown_samples == 0) begin
      passed = passed + 1;
      $display("PASS %0d samples from 20 to 40 us, every control output known", samples);
    end else begin
      failed = failed + 1;
      $display("FAIL %0d of %0d samples hold X or Z, the first at %0t ps", unknown_samples, samples,
               first_unknown);
    end

    // Check that the data buses rest in high impedance
    if (usb_data === 8'hzz && sdram_dq === 16'hzzzz) begin
      passed = passed + 1;
      $display("PASS usb_data and sdram_dq released while idle");
    end else begin
      failed = failed + 1;
      $display("FAIL data buses driven while idle (usb_data %b, sdram_dq %b)", usb_data, sdram_dq);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
