// Clock divider, integer ratio
module clock_divider #(
  parameter RATIO = 2
) (
  input  wire clk,
  input  wire reset_n,
  output wire divided_clk,
  output wire clk_enable
);

  reg [$clog2(RATIO+1)-1:0] count;
  reg                       divided;

  // Count the high and low phases
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      count <= 0;
      divided <= 1'b0;
    end else if (count == RATIO - 1) begin
      count <= 0;
      divided <= 1'b1;
    end else begin
      count <= count + 1'b1;
      if (count == RATIO / 2 - 1)
        divided <= 1'b0;
    end

  assign divided_clk = (RATIO == 1) ? clk : divided;
  assign clk_enable = 1'b1;

endmodule
