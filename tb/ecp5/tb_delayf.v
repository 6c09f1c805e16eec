// Adjustable input delay model testbench
module tb_delayf;
  `include "check.vh"

  reg  data = 1'b0;
  reg  load_n = 1'b1;
  reg  move = 1'b0;
  reg  direction = 1'b0;
  wire delayed;
  wire limit;
  real start;
  real seen;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(3)) delay (
    .A(data), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(limit));

  // Toggle the input and note how long the output takes to follow
  task measure;
    begin
      #5 data = ~data;
      start = $realtime;
      @(delayed);
      seen = $realtime - start;
    end
  endtask

  task step(input integer count);
    integer index;
    for (index = 0; index < count; index = index + 1) begin
      #0.01 move = 1'b1;
      #0.01 move = 1'b0;
    end
  endtask

  initial begin
    $display("tb_delayf: taps of 25 ps");
    measure;
    check(seen > 0.074 && seen < 0.076, "DEL_VALUE 3 delays by 75 ps");
    step(10);
    measure;
    check(seen > 0.324 && seen < 0.326, "ten moves up add 250 ps");
    step(200);
    check(delay.tap == 7'd127 && limit, "moves up stop at 127 with CFLAG high");
    measure;
    check(seen > 3.174 && seen < 3.176, "127 taps delay by 3.175 ns");
    direction = 1'b1;
    step(1);
    check(delay.tap == 7'd126 && !limit, "a move down takes one tap off, CFLAG low");
    load_n = 1'b0;
    #0.01 load_n = 1'b1;
    check(delay.tap == 7'd3, "LOADN low loads DEL_VALUE");
    step(5);
    check(delay.tap == 7'd0 && limit, "moves down stop at 0 with CFLAG high");
    measure;
    check(seen < 0.001, "tap 0 adds no delay");
    finish_test;
  end
endmodule
