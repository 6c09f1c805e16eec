// Two-to-one output gearing model testbench
module tb_oddrx2f;
  `include "check.vh"

  reg        edge_clk = 1'b0;
  reg        reset = 1'b1;
  reg  [3:0] word = 4'd0;
  wire       slow_clk;
  wire       q;

  always #1.5 edge_clk = ~edge_clk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clk), .RST(reset), .ALIGNWD(1'b0), .CDIVX(slow_clk));

  ODDRX2F serializer (.SCLK(slow_clk), .ECLK(edge_clk), .RST(reset),
    .D3(word[3]), .D2(word[2]), .D1(word[1]), .D0(word[0]), .Q(q));

  // Collect the serial stream on both edges, a quarter period after each
  reg [63:0] stream = 64'd0;
  always @(edge_clk) begin
    #0.75;
    stream = {q, stream[63:1]};
  end

  // Send one word per slow cycle after the release
  integer index;
  reg [3:0] words [0:7];
  integer found;
  integer shift;

  initial begin
    words[0] = 4'h1; words[1] = 4'hA; words[2] = 4'h5; words[3] = 4'hC;
    words[4] = 4'h3; words[5] = 4'hF; words[6] = 4'h0; words[7] = 4'h8;
    $display("tb_oddrx2f: reset");
    #10;
    check(q == 1'b0, "output low in reset");
    @(negedge edge_clk) reset = 1'b0;
    for (index = 0; index < 8; index = index + 1) begin
      @(posedge slow_clk);
      #0.2 word = words[index];
    end
    @(posedge slow_clk);
    #0.2 word = 4'd0;
    repeat (4) @(posedge slow_clk);
    #2;

    $display("tb_oddrx2f: serial order");
    // Find the eight words exactly once in the stream, in order and D0 first
    found = 0;
    for (shift = 0; shift <= 32; shift = shift + 1)
      if (((stream >> shift) & 64'hFFFF_FFFF) == {32'd0, words[7], words[6], words[5], words[4],
                                                  words[3], words[2], words[1], words[0]})
        found = found + 1;
    check(found == 1, "words leave in order, D0 first");
    finish_test;
  end
endmodule
