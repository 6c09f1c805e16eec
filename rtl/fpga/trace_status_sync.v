// Status snapshot crossing
module trace_status_sync #(
  parameter WIDTH = 32
) (
  input  wire             source_clk,
  input  wire             source_reset_n,
  input  wire [WIDTH-1:0] source_data,
  input  wire             target_clk,
  input  wire             target_reset_n,
  output reg  [WIDTH-1:0] target_data
);

  // Reset both sides from either reset, so neither samples a half-loaded snapshot
  wire either_reset_n = source_reset_n & target_reset_n;
  wire source_side_reset_n;
  wire target_side_reset_n;

  sync_cell source_release (
    .clk(source_clk), .reset_n(either_reset_n), .d(1'b1), .q(source_side_reset_n));

  sync_cell target_release (
    .clk(target_clk), .reset_n(either_reset_n), .d(1'b1), .q(target_side_reset_n));

  // Toggle handshake, the snapshot holds still between the two toggles
  reg             request_toggle;
  reg             answer_toggle;
  reg [WIDTH-1:0] snapshot;
  wire            request_seen;
  wire            answer_seen;

  sync_cell request_sync (
    .clk(source_clk), .reset_n(source_side_reset_n), .d(request_toggle), .q(request_seen));

  sync_cell answer_sync (
    .clk(target_clk), .reset_n(target_side_reset_n), .d(answer_toggle), .q(answer_seen));

  // Load a snapshot when asked
  always @(posedge source_clk or negedge source_side_reset_n)
    if (!source_side_reset_n) begin
      answer_toggle <= 1'b0;
      snapshot <= {WIDTH{1'b0}};
    end else if (request_seen != answer_toggle) begin
      answer_toggle <= request_seen;
      snapshot <= source_data;
    end

  // Take the snapshot and ask for the next one
  always @(posedge target_clk or negedge target_side_reset_n)
    if (!target_side_reset_n) begin
      request_toggle <= 1'b0;
      target_data <= {WIDTH{1'b0}};
    end else if (answer_seen == request_toggle) begin
      request_toggle <= ~request_toggle;
      target_data <= snapshot;
    end

endmodule
