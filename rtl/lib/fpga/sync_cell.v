// Level synchronizer, FPGA flops
module sync_cell #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  (* async_reg = "true", keep *) reg [WIDTH-1:0] first;
  (* async_reg = "true", keep *) reg [WIDTH-1:0] second;

  // Keep every synchronizer apart. Merged, the release synchronizers of the
  // eight cell FIFO slices drove the resets of all eight across the fabric
  // strip (runs/fpga-pnr-9, run V5 seed 4, and runs/fpga-pnr-10, W3 seed 3).
  (* keep *)
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      first <= {WIDTH{1'b0}};
      second <= {WIDTH{1'b0}};
    end else begin
      first <= d;
      second <= first;
    end

  assign q = second;

endmodule
