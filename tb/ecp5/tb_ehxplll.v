// PLL model testbench
module tb_ehxplll;
  `include "check.vh"

  reg  osc = 1'b0;
  reg  forwarded = 1'b0;
  reg  osc_running = 1'b1;
  reg  reset = 1'b0;
  wire tx_clk;
  wire tx_clk90;
  wire tx_lock;
  wire edge_clk;
  wire core_clk;
  wire sdram_clk;
  wire core_lock;
  wire credit_zero;
  wire credit_edge;
  wire credit_lock;
  wire internal_feedback;
  wire credit_feedback;

  // Drive a 25 MHz oscillator and a 300 MHz forwarded clock
  always #20.0 if (osc_running) osc = ~osc;
  always #1.6667 forwarded = ~forwarded;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
  ) transmit_pll (
    .CLKI(osc), .CLKFB(tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(tx_clk90), .CLKOS2(), .CLKOS3(), .LOCK(tx_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("INT_OP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5)
  ) core_pll (
    .CLKI(osc), .CLKFB(internal_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(edge_clk), .CLKOS(core_clk), .CLKOS2(sdram_clk), .CLKOS3(), .LOCK(core_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(internal_feedback));

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(4)
  ) credit_pll (
    .CLKI(forwarded), .CLKFB(credit_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(credit_zero), .CLKOS(credit_edge), .CLKOS2(), .CLKOS3(), .LOCK(credit_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB(credit_feedback));

  // Measure a period over 16 rising edges
  task measure_period(input integer select, output real period);
    realtime start;
    begin
      wait_rise(select);
      start = $realtime;
      repeat (16) wait_rise(select);
      period = ($realtime - start) / 16.0;
    end
  endtask

  task wait_rise(input integer select);
    case (select)
      0: @(posedge tx_clk);
      1: @(posedge tx_clk90);
      2: @(posedge edge_clk);
      3: @(posedge core_clk);
      4: @(posedge sdram_clk);
      5: @(posedge credit_zero);
      default: @(posedge credit_edge);
    endcase
  endtask

  function close(input real value, input real target);
    close = (value > target - 0.01) && (value < target + 0.01);
  endfunction

  real period;
  realtime edge_rise;

  always @(posedge edge_clk)
    edge_rise = $realtime;

  realtime zero_time;
  realtime shifted_time;

  initial begin
    $display("tb_ehxplll: lock");
    #1;
    check(tx_lock === 1'b0 && core_lock === 1'b0, "lock low before the reference has run");
    repeat (40) @(posedge osc);
    check(tx_lock && core_lock && credit_lock, "every PLL locked after 40 reference cycles");

    $display("tb_ehxplll: output frequencies");
    measure_period(0, period); check(close(period, 8.0), "transmit CLKOP 125 MHz");
    measure_period(1, period); check(close(period, 8.0), "transmit CLKOS 125 MHz");
    measure_period(2, period); check(close(period, 3.333), "core PLL CLKOP 300 MHz");
    measure_period(3, period); check(close(period, 20.0), "core PLL CLKOS 50 MHz");
    measure_period(4, period); check(close(period, 10.0), "core PLL CLKOS2 100 MHz");
    measure_period(6, period); check(close(period, 3.333), "credit PLL CLKOS 300 MHz");

    $display("tb_ehxplll: phases");
    @(posedge tx_clk); zero_time = $realtime;
    @(posedge tx_clk90); shifted_time = $realtime;
    check(close(shifted_time - zero_time, 2.0), "transmit CLKOS 90 degrees behind CLKOP");
    @(posedge credit_zero); zero_time = $realtime;
    @(posedge credit_edge); shifted_time = $realtime;
    check(close(shifted_time - zero_time, 0.833), "credit CLKOS a quarter period behind CLKOP");
    repeat (1000) @(posedge core_clk);
    #0.1;
    check(close($realtime - 0.1, edge_rise), "core clock edges fall on edge clock edges");

    $display("tb_ehxplll: lost reference and reset");
    osc_running = 1'b0;
    #200;
    check(!tx_lock && !core_lock, "lock drops when the reference stops");
    check(credit_lock, "other reference keeps its PLL locked");
    osc_running = 1'b1;
    #2000;
    check(tx_lock && core_lock, "lock returns after the reference restarts");
    reset = 1'b1;
    #10;
    check(!tx_lock, "RST drops lock");
    reset = 1'b0;
    #2000;
    check(tx_lock, "lock returns after RST");
    finish_test;
  end

  initial begin
    #100000;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
