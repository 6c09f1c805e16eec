// Single-rate output DDR model testbench
module tb_oddrx1f;
  `include "check.vh"

  reg  clk = 1'b0;
  reg  reset = 1'b1;
  reg  d0 = 1'b0;
  reg  d1 = 1'b0;
  wire q;

  always #4 clk = ~clk;

  ODDRX1F drive (.SCLK(clk), .RST(reset), .D0(d0), .D1(d1), .Q(q));

  integer pair;
  reg [1:0] sent;

  initial begin
    $display("tb_oddrx1f: reset");
    #10;
    check(q == 1'b0, "output low in reset");
    @(negedge clk) reset = 1'b0;

    $display("tb_oddrx1f: pairs");
    for (pair = 0; pair < 4; pair = pair + 1) begin
      @(negedge clk) {d1, d0} = pair[1:0] ^ 2'b01;
      sent = pair[1:0] ^ 2'b01;
      @(posedge clk) #1 check(q == sent[0], "D0 in the high half of the next cycle");
      @(negedge clk) #1 check(q == sent[1], "D1 in the low half");
    end
    finish_test;
  end
endmodule
