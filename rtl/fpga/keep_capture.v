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
  // point of the cycle, so the first stage can take a torn value on an
  // edge up to two cycles after the domain reset first reaches
  // domain_seen. The kept register takes the third stage only while the
  // reset, seen through two flops, was high on the three edges before.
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
  wire      domain_seen_late;
  reg [1:0] domain_history;

  sync_cell domain_seen (
    .clk(clk), .reset_n(1'b1), .d(domain_reset_n), .q(domain_seen_late));

  always @(posedge clk)
    domain_history <= {domain_history[0], domain_seen_late};

  wire domain_running = domain_seen_late && domain_history[0] && domain_history[1];

  // Take whole values only
  always @(posedge clk or negedge keep_reset_n)
    if (!keep_reset_n)
      kept <= {WIDTH{1'b0}};
    else if (load_stage[2] && domain_running)
      kept <= data_stage[2];

endmodule
