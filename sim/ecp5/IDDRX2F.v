// One-to-two input gearing simulation model
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  reg [4:0] history;
  reg [3:0] complete;
  reg       offset;

  // Start from the state that the global reset leaves
  initial begin
    history = 5'd0;
    complete = 4'd0;
    offset = 1'b0;
    {Q0, Q1, Q2, Q3} = 4'd0;
  end

  // Sample on both edge clock edges, newest bit in history[0], and close the word
  // on the last falling edge of the slow cycle, where SCLK is low
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      history <= 5'd0;
      complete <= 4'd0;
    end else begin
      history <= {history[3:0], D};
      if (!ECLK && !SCLK)
        complete <= offset ? history[4:1] : {history[2:0], D};
    end

  // Move the boundary by one edge clock cycle for each slow cycle with ALIGNWD high
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'd0;
      offset <= 1'b0;
    end else begin
      {Q0, Q1, Q2, Q3} <= complete;
      if (ALIGNWD)
        offset <= ~offset;
    end

endmodule
