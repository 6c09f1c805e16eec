// Kept value capture
module keep_capture #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             keep_reset_n,
  input  wire             domain_reset_n,
  input  wire             load,
  input  wire [WIDTH-1:0] data,
  output reg  [WIDTH-1:0] kept
);

  // Stage the load and the data through flops that no reset clears.
  // The domain reset clears the logic that drives load and data at any
  // point of the cycle, so the first stage can take a torn value on the
  // edge where that clear lands. The kept register takes the third stage
  // only while the domain reset, seen through two flops, has been high
  // for the whole time that the torn value is in the stages.
  reg             load_stage [0:2];
  reg [WIDTH-1:0] data_stage [0:2];

  always @(posedge clk) begin
    load_stage[0] <= load;
    data_stage[0] <= data;
    load_stage[1] <= load_stage[0];
    data_stage[1] <= data_stage[0];
    load_stage[2] <= load_stage[1];
    data_stage[2] <= data_stage[1];
  end

  // See the domain reset through two flops without a reset
  wire domain_running;

  sync_cell domain_seen (
    .clk(clk), .reset_n(1'b1), .d(domain_reset_n), .q(domain_running));

  // Take whole values only
  always @(posedge clk or negedge keep_reset_n)
    if (!keep_reset_n)
      kept <= {WIDTH{1'b0}};
    else if (load_stage[2] && domain_running)
      kept <= data_stage[2];

endmodule
