// Clock activity monitor
module clock_monitor #(
  parameter CORE_CLOCK_MHZ = 50,
  parameter CLOCK_GOOD_TIME = 100,
  parameter LOST_TIME = 1
) (
  input  wire core_clk,
  input  wire core_reset_n,
  input  wire monitored_clk,
  output reg  clock_lost
);

  localparam LOST_CYCLES = CORE_CLOCK_MHZ * LOST_TIME;
  localparam GOOD_CYCLES = CORE_CLOCK_MHZ * CLOCK_GOOD_TIME;

  // Divide the monitored clock by eight
  wire      prescale_reset_n;
  reg [2:0] prescale;

  sync_cell prescale_release (
    .clk(monitored_clk), .reset_n(core_reset_n), .d(1'b1), .q(prescale_reset_n)
  );

  always @(posedge monitored_clk or negedge prescale_reset_n)
    if (!prescale_reset_n)
      prescale <= 3'd0;
    else
      prescale <= prescale + 1'b1;

  // Bring the toggle into the core clock
  wire toggle_synced;
  reg  toggle_last;

  sync_cell toggle_sync (
    .clk(core_clk), .reset_n(core_reset_n), .d(prescale[2]), .q(toggle_synced)
  );

  wire edge_seen = toggle_synced ^ toggle_last;

  // Time the gaps between edges and the run since the last loss
  reg [$clog2(LOST_CYCLES + 1)-1:0] quiet_count;
  reg [$clog2(GOOD_CYCLES + 1)-1:0] good_count;

  // Start from a good clock, so a core reset does not isolate running ports. A clock that
  // is not running is found lost within LOST_TIME.
  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      toggle_last <= 1'b0;
      quiet_count <= 0;
      good_count <= 0;
      clock_lost <= 1'b0;
    end else begin
      toggle_last <= toggle_synced;

      if (edge_seen)
        quiet_count <= 0;
      else if (quiet_count != LOST_CYCLES)
        quiet_count <= quiet_count + 1'b1;

      if (quiet_count == LOST_CYCLES) begin
        clock_lost <= 1'b1;
        good_count <= 0;
      end else if (clock_lost) begin
        if (good_count == GOOD_CYCLES - 1)
          clock_lost <= 1'b0;
        good_count <= good_count + 1'b1;
      end
    end

endmodule
