// Clock divider simulation model
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg slip;

  initial begin
    CDIVX = 1'b0;
    slip = 1'b0;
    if (DIV != "2.0")
      $display("CLKDIVF %m: DIV %s is not modelled, only 2.0", DIV);
  end

  // Toggle on every rising edge, hold one edge for each ALIGNWD pulse
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX <= 1'b0;
      slip <= 1'b0;
    end else if (ALIGNWD && !slip)
      slip <= 1'b1;
    else begin
      slip <= ALIGNWD;
      CDIVX <= ~CDIVX;
    end

endmodule
