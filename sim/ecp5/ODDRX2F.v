// Two-to-one output gearing simulation model
/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  reg [3:0] held;
  reg [3:0] staged;
  reg [3:1] word;
  reg       boundary;

  // Start from the state that the global reset leaves
  initial begin
    held = 4'd0;
    staged = 4'd0;
    word = 3'd0;
    boundary = 1'b0;
    Q = 1'b0;
  end

  // Capture the word on the slow clock
  always @(posedge SCLK or posedge RST)
    if (RST)
      held <= 4'd0;
    else
      held <= {D3, D2, D1, D0};

  // Stage it in the first edge clock cycle, where SCLK is high, and start it on the
  // rising edge that begins the next slow cycle. Reading SCLK on the falling edge keeps
  // the model free of races between the coincident rising edges.
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      staged <= 4'd0;
      word <= 3'd0;
      boundary <= 1'b0;
      Q <= 1'b0;
    end else if (ECLK) begin
      if (boundary) begin
        word <= staged[3:1];
        Q <= staged[0];
      end else
        Q <= word[2];
    end else if (SCLK) begin
      staged <= held;
      boundary <= 1'b0;
      Q <= word[1];
    end else begin
      boundary <= 1'b1;
      Q <= word[3];
    end

endmodule
