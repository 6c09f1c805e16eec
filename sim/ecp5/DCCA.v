// Clock buffer with enable, simulation model
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  reg enable;

  initial enable = 1'b0;

  // Take CE while the clock is low so a change never cuts a high phase
  /* verilator lint_off LATCH */
  always @(CLKI or CE)
    if (!CLKI)
      enable = CE;
  /* verilator lint_on LATCH */

  assign CLKO = CLKI & enable;

endmodule
