// Single-rate input DDR register simulation model
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_bit;
  reg fall_bit;

  // Start from the state that the global reset leaves
  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  // Sample on both edges, present the pair on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_bit <= 1'b0;
    else
      fall_bit <= D;

endmodule
