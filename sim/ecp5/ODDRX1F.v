// Single-rate output DDR register simulation model
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  reg second;

  // Start from the state that the global reset leaves
  initial begin
    second = 1'b0;
    Q = 1'b0;
  end

  // Send D0 on the rising edge and D1 on the following falling edge
  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      second <= D1;
    end else
      Q <= second;

endmodule
