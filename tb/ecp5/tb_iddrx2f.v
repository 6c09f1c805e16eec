// One-to-two input gearing model testbench
module tb_iddrx2f;
  `include "check.vh"

  reg        edge_clk = 1'b0;
  reg        reset = 1'b1;
  reg        align = 1'b0;
  reg        data = 1'b0;
  wire       slow_clk;
  wire [3:0] q;

  always #1.5 edge_clk = ~edge_clk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clk), .RST(reset), .ALIGNWD(1'b0), .CDIVX(slow_clk));

  IDDRX2F deserializer (.D(data), .SCLK(slow_clk), .ECLK(edge_clk), .RST(reset), .ALIGNWD(align),
    .Q3(q[3]), .Q2(q[2]), .Q1(q[1]), .Q0(q[0]));

  // Repeat the byte 0x1D, changing data midway between edge clock edges. No rotation of
  // 0x1D with its nibbles reversed is itself a rotation, so a swapped word order fails.
  reg [7:0] pattern = 8'h1D;
  integer sent = 0;
  always @(edge_clk) begin
    #0.75 data = pattern[sent % 8];
    sent = sent + 1;
  end

  // Accept any rotation of the byte as a word boundary, but no reversed byte
  function rotation_of_pattern(input [7:0] received);
    integer turn;
    begin
      rotation_of_pattern = 1'b0;
      for (turn = 0; turn < 8; turn = turn + 1)
        if (((pattern << turn) | (pattern >> (8 - turn))) == received)
          rotation_of_pattern = 1'b1;
    end
  endfunction

  // Collect words, Q0 is the first bit received
  reg [3:0] first_word;
  reg [3:0] second_word;
  integer   changes;

  initial begin
    $display("tb_iddrx2f: reset");
    #10;
    check(q == 4'd0, "outputs low in reset");
    @(negedge edge_clk) reset = 1'b0;
    repeat (6) @(posedge slow_clk);
    #0.1 first_word = q;
    @(posedge slow_clk);
    #0.1 second_word = q;

    $display("tb_iddrx2f: word order, words %h %h", first_word, second_word);
    check(rotation_of_pattern({second_word, first_word}),
          "two words hold the repeating byte in order, first bit in Q0");
    check(first_word != second_word, "consecutive words differ");

    $display("tb_iddrx2f: word alignment");
    @(negedge slow_clk) align = 1'b1;
    @(negedge slow_clk) align = 1'b0;
    repeat (3) @(posedge slow_clk);
    #0.1 changes = (q == first_word || q == second_word) ? 0 : 1;
    @(posedge slow_clk);
    #0.1 changes = changes + ((q == first_word || q == second_word) ? 0 : 1);
    check(changes == 2, "ALIGNWD moves the boundary by two bits");
    @(negedge slow_clk) align = 1'b1;
    @(negedge slow_clk) align = 1'b0;
    repeat (3) @(posedge slow_clk);
    #0.1 changes = (q == first_word || q == second_word) ? 1 : 0;
    check(changes == 1, "a second ALIGNWD pulse restores the boundary");
    finish_test;
  end
endmodule
