// Clock gate, latch based
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk,
  output wire clk_enable
);

  reg enable_latch;

  // Open the latch while the clock is low to avoid a glitch
  /* verilator lint_off LATCH */
  always @(*)
    if (!clk)
      enable_latch = enable | test_enable;
  /* verilator lint_on LATCH */

  assign gated_clk = clk & enable_latch;
  assign clk_enable = 1'b1;

endmodule
