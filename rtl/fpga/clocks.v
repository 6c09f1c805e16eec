// Clock generation
module clocks #(
  parameter HOST_PHASE = 11
) (
  input  wire       osc_25m,
  input  wire       crd_clk,
  input  wire       usb_clk,

  output wire       eth_tx_clk,
  output wire       eth_tx_clk90,
  output wire       core_clk,
  output wire       sdram_clk,
  output wire       fab_sclk,
  output wire [1:0] fab_eclk,
  output wire       crd_sclk,
  output wire       crd_eclk,
  output wire       host_clk,

  output wire [2:0] pll_lock,
  output wire       host_lock,
  output wire       fab_clocks_running,
  output wire       crd_clocks_running
);

  wire lower_right_lock;
  wire upper_right_lock;
  wire lower_left_lock;
  wire fab_edge;
  wire crd_edge;
  wire upper_right_feedback;
  wire lower_left_feedback;
  wire lower_left_zero;

  /* verilator lint_off PINCONNECTEMPTY */
  // Make the RGMII transmit clocks
  // The PLL sits in the lower right corner and takes osc_25m over general routing, because
  // usb_clk reaches only the upper left PLL on a dedicated route.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(2)
  ) lower_right_pll (
    .CLKI(osc_25m), .CLKFB(eth_tx_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk), .CLKOS(eth_tx_clk90), .CLKOS2(), .CLKOS3(),
    .LOCK(lower_right_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Make the core, SDRAM and fabric edge clocks
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(12),
    .CLKOS_CPHASE(11),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(5),
    .CLKOS2_FPHASE(0)
  ) upper_right_pll (
    .CLKI(osc_25m), .CLKFB(upper_right_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fab_edge), .CLKOS(core_clk), .CLKOS2(sdram_clk), .CLKOS3(),
    .LOCK(upper_right_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(upper_right_feedback)
  );

  // Regenerate the credit edge clock
  // CLKOS is a quarter of the 300 MHz period late, so its edges fall in the middle of each
  // 600 Mb/s bit of the edge-aligned credit lanes. The offset is nominal because the internal
  // feedback does not cancel the input buffer and edge clock tree delays.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(4)
  ) lower_left_pll (
    .CLKI(crd_clk), .CLKFB(lower_left_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(lower_left_zero), .CLKOS(crd_edge), .CLKOS2(), .CLKOS3(),
    .LOCK(lower_left_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(lower_left_feedback)
  );

  // Copy usb_clk for the host domain
  // The loop closes through CLKOP on its own global, so the global's insertion is cancelled
  // and CLKOS reaches the bridge HOST_PHASE eighths of a VCO period after usb_clk reaches the
  // PLL. usb_clk enters on PCLKT0_0, which has a dedicated route to this PLL only.
  wire host_feedback;
  wire host_zero;
  wire host_shifted;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(9),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(10),
    .CLKOS_CPHASE(9 + HOST_PHASE / 8),
    .CLKOS_FPHASE(HOST_PHASE % 8)
  ) upper_left_pll (
    .CLKI(usb_clk), .CLKFB(host_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(host_zero), .CLKOS(host_shifted), .CLKOS2(), .CLKOS3(),
    .LOCK(host_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Buffer both host outputs alike, so the feedback tree matches the bridge's
  DCCA host_feedback_buffer (.CLKI(host_zero), .CE(1'b1), .CLKO(host_feedback));
  DCCA host_buffer (.CLKI(host_shifted), .CE(1'b1), .CLKO(host_clk));

  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_lock = {lower_left_lock, upper_right_lock, lower_right_lock};

  // Start the edge clocks, fabric transmit first and credit receive second
  // The credit PLL runs from the far end's clock, so its start waits for its own lock.
  wire [1:0] start_reset_n = {lower_left_lock, upper_right_lock};
  wire [1:0] stop;
  wire [1:0] divider_reset;
  wire [1:0] running;

  genvar clock;
  generate
    for (clock = 0; clock < 2; clock = clock + 1) begin : start
      wire      lock_released;
      reg [4:0] count;
      reg       stop_flop;
      reg       divider_reset_flop;
      reg       running_flop;

      // Synchronize lock
      sync_cell lock_release (
        .clk(core_clk), .reset_n(start_reset_n[clock]), .d(1'b1), .q(lock_released)
      );

      // Release the divider with the edge clock stopped, then release STOP
      always @(posedge core_clk or negedge lock_released)
        if (!lock_released) begin
          count <= 5'd0;
          stop_flop <= 1'b1;
          divider_reset_flop <= 1'b1;
          running_flop <= 1'b0;
        end else begin
          if (count != 5'd31)
            count <= count + 5'd1;
          divider_reset_flop <= count < 5'd8;
          stop_flop <= count < 5'd16;
          running_flop <= count >= 5'd24;
        end

      assign stop[clock] = stop_flop;
      assign divider_reset[clock] = divider_reset_flop;
      assign running[clock] = running_flop;
    end
  endgenerate

  assign fab_clocks_running = running[0];
  assign crd_clocks_running = running[1];

  // Gate the fabric edge clock once for both lane banks
  // nextpnr carries the one ECLKSYNCB output into the edge clock buffers of banks 2 and 3,
  // so both banks and the divider start on the same edge whatever the timing of STOP.
  wire fab_gated;

  ECLKSYNCB fab_sync (.ECLKI(fab_edge), .STOP(stop[0]), .ECLKO(fab_gated));

  assign fab_eclk = {2{fab_gated}};

  CLKDIVF #(
    .DIV("2.0")
  ) fab_divider (
    .CLKI(fab_gated), .RST(divider_reset[0]), .ALIGNWD(1'b0), .CDIVX(fab_sclk)
  );

  ECLKSYNCB crd_bank6_sync (.ECLKI(crd_edge), .STOP(stop[1]), .ECLKO(crd_eclk));

  CLKDIVF #(
    .DIV("2.0")
  ) crd_divider (
    .CLKI(crd_eclk), .RST(divider_reset[1]), .ALIGNWD(1'b0), .CDIVX(crd_sclk)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = lower_left_zero;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

