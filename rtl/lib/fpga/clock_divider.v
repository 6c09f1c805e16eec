// Clock divider as enable pulse
module clock_divider #(
  parameter RATIO = 2
) (
  input  wire clk,
  input  wire reset_n,
  output wire divided_clk,
  output wire clk_enable
);

  reg [$clog2(RATIO+1)-1:0] count;
  reg                       pulse;

  // Pulse once every RATIO cycles
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      count <= 0;
      pulse <= 1'b0;
    end else begin
      pulse <= (count == RATIO - 1);
      count <= (count == RATIO - 1) ? 0 : count + 1'b1;
    end

  assign divided_clk = clk;
  assign clk_enable = (RATIO == 1) ? 1'b1 : pulse;

endmodule
