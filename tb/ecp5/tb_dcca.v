// Clock buffer model testbench
module tb_dcca;
  `include "check.vh"

  reg  clk = 1'b0;
  reg  enable = 1'b1;
  wire gated;

  always #4 clk = ~clk;

  DCCA buffer (.CLKI(clk), .CE(enable), .CLKO(gated));

  integer  rises = 0;
  realtime rise_time = 0;
  realtime narrowest = 100.0;

  always @(posedge gated) begin
    rises = rises + 1;
    rise_time = $realtime;
  end

  always @(negedge gated)
    if ($realtime - rise_time < narrowest)
      narrowest = $realtime - rise_time;

  initial begin
    $display("tb_dcca: enabled");
    #10;
    rises = 0;
    #80;
    check(rises == 10, "ten rising edges in 80 ns");

    $display("tb_dcca: disable in a high phase");
    @(posedge clk);
    #1 enable = 1'b0;
    #2;
    check(gated == 1'b1, "high phase finishes after CE falls");
    rises = 0;
    #80;
    check(rises == 0, "no edge while CE is low");

    $display("tb_dcca: enable in a high phase");
    @(posedge clk);
    #1 enable = 1'b1;
    #1;
    check(gated == 1'b0, "no short pulse when CE rises in a high phase");
    #80;
    check(rises == 10, "clock returns");
    check(narrowest > 3.99, "every high pulse is a full half period");
    finish_test;
  end
endmodule
