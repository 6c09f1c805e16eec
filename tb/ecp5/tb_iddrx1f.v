// Single-rate input DDR model testbench
module tb_iddrx1f;
  `include "check.vh"

  reg  clk = 1'b0;
  reg  reset = 1'b1;
  reg  data = 1'b0;
  wire q0;
  wire q1;

  always #4 clk = ~clk;

  IDDRX1F capture (.D(data), .SCLK(clk), .RST(reset), .Q0(q0), .Q1(q1));

  // Drive a bit a quarter period before each clock edge
  reg [15:0] pattern = 16'b1011_0010_1110_0100;
  integer bit_index;

  initial begin
    $display("tb_iddrx1f: reset");
    #10;
    check(q0 == 1'b0 && q1 == 1'b0, "outputs low in reset");
    @(negedge clk) reset = 1'b0;
    fork
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        #2 data = pattern[bit_index];
        #2;
      end
      begin
        $display("tb_iddrx1f: pairs");
        // Bits 0 and 1 arrive at the rising and falling edges after the release
        @(posedge clk); @(posedge clk);
        #0.1 check({q1, q0} == pattern[1:0], "first pair, Q0 from the rising edge");
        @(posedge clk);
        #0.1 check({q1, q0} == pattern[3:2], "second pair");
        @(posedge clk);
        #0.1 check({q1, q0} == pattern[5:4], "third pair");
      end
    join
    finish_test;
  end
endmodule
