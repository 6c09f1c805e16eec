// Clock gate as clock enable
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk,
  output wire clk_enable
);

  assign gated_clk = clk;
  assign clk_enable = enable | test_enable;

endmodule
