// Register slice
module register_slice #(
  parameter WIDTH = 36
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             in_ready,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,
  input  wire             out_ready
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire in_take = in_valid && !skid_valid;
  wire out_free = out_ready || !out_valid;

  assign in_ready = !skid_valid;

  // Hold a word in the skid register while the output is stalled
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_take;
      skid_valid <= 1'b0;
    end else if (in_take)
      skid_valid <= 1'b1;

  always @(posedge clk) begin
    if (out_free)
      out_data <= skid_valid ? skid_data : in_data;
    if (!out_free && in_take)
      skid_data <= in_data;
  end

endmodule
