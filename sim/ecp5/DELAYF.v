// Adjustable input delay simulation model
/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter integer TAP_DELAY = 25
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // Refuse a mode or tap count that nextpnr-ecp5 would not accept
  /* verilator lint_off WIDTHEXPAND */
  initial
    if (DEL_MODE != "USER_DEFINED" && DEL_MODE != "SCLK_CENTERED" && DEL_MODE != "SCLK_ALIGNED" &&
        DEL_MODE != "SCLK_ZEROHOLD" && DEL_MODE != "ECLK_CENTERED" && DEL_MODE != "ECLK_ALIGNED" &&
        DEL_MODE != "ECLKBRIDGE_CENTERED" && DEL_MODE != "ECLKBRIDGE_ALIGNED" &&
        DEL_MODE != "DQS_CMD_CLK" && DEL_MODE != "DQS_ALIGNED_X2") begin
      $display("DELAYF %m: unknown DEL_MODE %0s", DEL_MODE);
      $finish;
    end else if (DEL_VALUE < 0 || DEL_VALUE > 127) begin
      $display("DELAYF %m: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
      $finish;
    end
  /* verilator lint_on WIDTHEXPAND */

  // Tap count, loaded while LOADN is low and moved by one at each rise of
  // MOVE, up when DIRECTION is low. It stops at 0 and 127.
  reg [6:0] tap;

  initial tap = DEL_VALUE[6:0];

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE[6:0];
    else if (!DIRECTION && tap != 7'd127)
      tap <= tap + 7'd1;
    else if (DIRECTION && tap != 7'd0)
      tap <= tap - 7'd1;

  assign CFLAG = DIRECTION ? tap == 7'd0 : tap == 7'd127;

  // Delay every edge by the taps set when it arrives. TAP_DELAY is in ps
  // and assumed, because the data sheet gives the range but no step. The
  // model adds no delay at tap 0, as the clock models add no insertion.
  // Edges wait in a queue, because a delay longer than the time between
  // two edges must keep both, which an intra-assignment delay does not do
  // in every simulator.
  real    change_due [0:63];
  reg     change_value [0:63];
  integer change_head;
  integer change_count;

  initial begin
    Z = 1'b0;
    change_head = 0;
    change_count = 0;
  end

  always @(A) begin
    change_due[(change_head + change_count) % 64] = $realtime + tap * TAP_DELAY * 1ps;
    change_value[(change_head + change_count) % 64] = A;
    change_count = change_count + 1;
  end

  initial forever begin
    wait (change_count != 0);
    /* verilator lint_off ZERODLY */
    if ($realtime < change_due[change_head])
      #(change_due[change_head] - $realtime);
    /* verilator lint_on ZERODLY */
    Z = change_value[change_head];
    change_head = (change_head + 1) % 64;
    change_count = change_count - 1;
  end

endmodule
