// Clock divider model testbench
module tb_clkdivf;
  `include "check.vh"

  reg  edge_clk = 1'b0;
  reg  reset = 1'b1;
  reg  align = 1'b0;
  wire slow_clk;

  always #1.5 edge_clk = ~edge_clk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clk), .RST(reset), .ALIGNWD(align), .CDIVX(slow_clk));

  realtime last_rise = 0;
  realtime period = 0;

  always @(posedge slow_clk) begin
    period = $realtime - last_rise;
    last_rise = $realtime;
  end

  initial begin
    $display("tb_clkdivf: reset");
    #20;
    check(slow_clk == 1'b0 && last_rise == 0, "output held low in reset");

    $display("tb_clkdivf: divide by two");
    @(negedge edge_clk) reset = 1'b0;
    @(posedge edge_clk);
    #0.1;
    check(slow_clk == 1'b1, "first rising edge of the input raises the output");
    #30;
    check(period > 5.99 && period < 6.01, "output period is two input periods");

    $display("tb_clkdivf: word slip");
    @(posedge slow_clk);
    @(negedge edge_clk) align = 1'b1;
    @(negedge edge_clk) align = 1'b0;
    @(posedge slow_clk);
    #0.1 check(period > 8.99 && period < 9.01, "one ALIGNWD pulse stretches one period by an input cycle");
    @(posedge slow_clk);
    #0.1 check(period > 5.99 && period < 6.01, "period returns to two input periods");
    finish_test;
  end
endmodule
