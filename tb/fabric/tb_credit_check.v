// Credit receiver check of kept taps testbench

`timescale 1ps / 1ps

// One far end and one training receiver with a board reset and a crd_rx
// reset of its own, and lane 1 delayed by a time that can change
module check_link #(
  parameter integer CLOCK_OFFSET = 0,
  parameter integer DATA_INVALID = 0,
  parameter integer LANE_DELAY = 0
) (
  input  wire        core_clk,
  input  wire        board_reset_n,
  input  wire        crd_reset_n,
  output wire        link_up,
  output wire [31:0] training,
  output wire [31:0] messages_bad,
  output reg  [31:0] delivered
);

  localparam integer UNIT_INTERVAL = 1667;

  wire [1:0] sent;
  wire       far_clock;
  reg        crd_eclk = 1'b0;
  reg        crd_sclk = 1'b0;
  reg        late_lane = 1'b0;
  integer    lane_delay;

  credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CLOCK_OFFSET(CLOCK_OFFSET),
                    .DATA_INVALID(DATA_INVALID)) far_end (
    .lane_out(sent), .clock_out(far_clock));

  // Stand in for the PLL: the edge clock a quarter period late, and SCLK
  // divided from it
  always @(far_clock)
    crd_eclk <= #(UNIT_INTERVAL / 2) far_clock;
  always @(posedge crd_eclk)
    crd_sclk <= !crd_sclk;

  // Delay lane 1 through a queue, because the invalid time puts two edges
  // closer together than the delay
  time    change_time [0:63];
  reg     change_value [0:63];
  integer change_head = 0;
  integer change_count = 0;

  initial lane_delay = LANE_DELAY;

  always @(sent[1]) begin
    change_time[(change_head + change_count) % 64] = $time;
    change_value[(change_head + change_count) % 64] = sent[1];
    change_count = change_count + 1;
  end

  initial forever begin
    wait (change_count != 0);
    if ($time < change_time[change_head] + lane_delay)
      #(change_time[change_head] + lane_delay - $time);
    late_lane = change_value[change_head];
    change_head = (change_head + 1) % 64;
    change_count = change_count - 1;
  end

  wire        credit_valid;
  wire [55:0] unused_data;
  wire [31:0] unused_lost;

  credit_rx #(.TRAINING(1), .MIN_RUN(4)) receiver (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(board_reset_n && crd_reset_n),
    .lane_in({late_lane, sent[0]}),
    .core_clk(core_clk), .core_reset_n(board_reset_n),
    .credit_valid(credit_valid), .credit_data(unused_data),
    .credit_link_up(link_up), .messages_bad(messages_bad), .credit_training(training),
    .board_reset_n(board_reset_n), .host_clk(core_clk), .host_reset_n(board_reset_n),
    .messages_lost(unused_lost));

  // Count the messages delivered to the core
  initial delivered = 0;

  always @(posedge core_clk)
    if (credit_valid)
      delivered <= delivered + 1;

  // Note what happens while a check runs: the lowest and highest taps
  // reached, a lane out of alignment and a character error
  integer lowest_tap [0:1];
  integer highest_tap [0:1];
  reg     unaligned_in_check = 1'b0;
  reg     error_in_check = 1'b0;
  reg     checked_since_mark = 1'b0;
  integer watch_lane;

  task clear_marks;
    begin
      for (watch_lane = 0; watch_lane < 2; watch_lane = watch_lane + 1) begin
        lowest_tap[watch_lane] = 200;
        highest_tap[watch_lane] = -1;
      end
      unaligned_in_check = 1'b0;
      error_in_check = 1'b0;
      checked_since_mark = 1'b0;
    end
  endtask

  initial clear_marks;

  integer tap_now [0:1];

  always @(posedge crd_sclk)
    if (receiver.checking && receiver.train_state == 3'd2) begin
      checked_since_mark = 1'b1;
      tap_now[0] = receiver.lanes[0].receiver.input_delay.tap;
      tap_now[1] = receiver.lanes[1].receiver.input_delay.tap;
      for (watch_lane = 0; watch_lane < 2; watch_lane = watch_lane + 1) begin
        if (tap_now[watch_lane] < lowest_tap[watch_lane])
          lowest_tap[watch_lane] = tap_now[watch_lane];
        if (tap_now[watch_lane] > highest_tap[watch_lane])
          highest_tap[watch_lane] = tap_now[watch_lane];
      end
      if (!(&receiver.lane_aligned))
        unaligned_in_check = 1'b1;
      if (|(receiver.character_valid & receiver.character_error))
        error_in_check = 1'b1;
    end

  // Send a message every 0.6 us, inside the far end's message interval
  initial begin
    #(2000000);
    forever begin
      far_end.send_message(8'd1, 1'b1, 2'd0, 6'd3, 16'd100);
      #(600000);
    end
  end

endmodule

module tb_credit_check;

  localparam integer LINKS = 7;
  localparam integer UNIT_INTERVAL = 1667;
  localparam integer TAP_DELAY = 25;
  localparam integer SLOW_PERIOD = 4 * UNIT_INTERVAL;
  localparam integer EDGE_MARGIN = 3;

  // Training figures in crd_sclk cycles
  localparam integer TRAINING_CYCLES = 2874;
  localparam integer CHECK_CYCLES = 948;
  localparam integer FAILED_CHECK_CYCLES = 663;
  localparam integer LINK_FOLLOWS = 100000;

  // Budget figures (Interface timing budgets, Credit receive), in taps of
  // 25 ps: the training's tap within half a position of the middle of the
  // window, and 0.10 ns of margin left after the 0.10 ns drift
  localparam integer MIDDLE_TOLERANCE_X2 = 5;
  localparam integer MARGIN_TAPS = 4;
  localparam integer DRIFT_PS = 100;

  reg core_clk = 1'b0;

  always #10000 core_clk = !core_clk;

  // Links and their far-end timing. The sampling instant falls at
  // CLOCK_OFFSET + 833 ps after each data edge, less lane 1's delay.
  //   0  the budget's narrowest window (invalid 1107 ps), a crd_rx reset at
  //      the same timing, then the far end 0.10 ns later while the link is
  //      down, then the 0.10 ns drift
  //   1  lane 1 half a bit later while the link is down
  //   2  lane 1 a whole bit later while the link is down
  //   3  lane 0 out of alignment during the check
  //   4  character errors during a check, and right after one that passed
  //   5  board reset after a check that kept the taps
  //   6  taps 6 and 116, checked at taps 2 to 14 and 108 to 124
  reg [LINKS-1:0]  board_n = {LINKS{1'b0}};
  reg [LINKS-1:0]  crd_n = {LINKS{1'b1}};
  wire [LINKS-1:0] link_up;
  wire [31:0]      training [0:LINKS-1];
  wire [31:0]      bad [0:LINKS-1];
  wire [31:0]      delivered [0:LINKS-1];

  check_link #(.CLOCK_OFFSET(240), .DATA_INVALID(1107)) link0 (
    .core_clk(core_clk), .board_reset_n(board_n[0]), .crd_reset_n(crd_n[0]), .link_up(link_up[0]),
    .training(training[0]), .messages_bad(bad[0]), .delivered(delivered[0]));
  check_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link1 (
    .core_clk(core_clk), .board_reset_n(board_n[1]), .crd_reset_n(crd_n[1]), .link_up(link_up[1]),
    .training(training[1]), .messages_bad(bad[1]), .delivered(delivered[1]));
  check_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link2 (
    .core_clk(core_clk), .board_reset_n(board_n[2]), .crd_reset_n(crd_n[2]), .link_up(link_up[2]),
    .training(training[2]), .messages_bad(bad[2]), .delivered(delivered[2]));
  check_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link3 (
    .core_clk(core_clk), .board_reset_n(board_n[3]), .crd_reset_n(crd_n[3]), .link_up(link_up[3]),
    .training(training[3]), .messages_bad(bad[3]), .delivered(delivered[3]));
  check_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link4 (
    .core_clk(core_clk), .board_reset_n(board_n[4]), .crd_reset_n(crd_n[4]), .link_up(link_up[4]),
    .training(training[4]), .messages_bad(bad[4]), .delivered(delivered[4]));
  check_link #(.CLOCK_OFFSET(817), .DATA_INVALID(300)) link5 (
    .core_clk(core_clk), .board_reset_n(board_n[5]), .crd_reset_n(crd_n[5]), .link_up(link_up[5]),
    .training(training[5]), .messages_bad(bad[5]), .delivered(delivered[5]));
  check_link #(.CLOCK_OFFSET(780), .DATA_INVALID(1230), .LANE_DELAY(600)) link6 (
    .core_clk(core_clk), .board_reset_n(board_n[6]), .crd_reset_n(crd_n[6]), .link_up(link_up[6]),
    .training(training[6]), .messages_bad(bad[6]), .delivered(delivered[6]));

  integer passed = 0;
  integer failed = 0;
  integer finished = 0;

  task automatic check(input condition, input [8*160-1:0] text);
    if (condition) begin
      $display("PASS %0s", text);
      passed = passed + 1;
    end else begin
      $display("FAIL %0s", text);
      failed = failed + 1;
    end
  endtask

  // Passing window around a tap, in whole taps, for a sampling instant
  // phase_at_zero ps after the data edge at tap 0
  function automatic integer window_edge(input integer phase_at_zero, input integer invalid, input integer tap,
                               input integer direction);
    integer edge_tap;
    integer phase;
    begin
      edge_tap = tap;
      phase = phase_at_zero - (edge_tap + direction) * TAP_DELAY;
      while (edge_tap > -200 && edge_tap < 300 &&
             ((phase % UNIT_INTERVAL) + UNIT_INTERVAL) % UNIT_INTERVAL >= invalid + EDGE_MARGIN &&
             ((phase % UNIT_INTERVAL) + UNIT_INTERVAL) % UNIT_INTERVAL <= UNIT_INTERVAL - EDGE_MARGIN) begin
        edge_tap = edge_tap + direction;
        phase = phase_at_zero - (edge_tap + direction) * TAP_DELAY;
      end
      window_edge = edge_tap;
    end
  endfunction

  // Hold one link's crd_rx domain in reset for 1 us, as the PLL does when
  // the far end's clock stops, and time the training from the release to
  // the link
  time released [0:LINKS-1];

  task automatic restart(input integer link, input integer board);
    begin
      if (board)
        board_n[link] = 1'b0;
      else
        crd_n[link] = 1'b0;
      #(1000000);
      board_n[link] = 1'b1;
      crd_n[link] = 1'b1;
      released[link] = $time;
    end
  endtask

  task automatic wait_link(input integer link, output time lock);
    begin
      lock = 0;
      while (!link_up[link] && $time < released[link] + 40000000)
        @(posedge core_clk);
      if (link_up[link])
        lock = $time - released[link];
    end
  endtask

  function automatic on_time(input time lock, input integer cycles);
    on_time = lock >= cycles * SLOW_PERIOD && lock <= cycles * SLOW_PERIOD + SLOW_PERIOD + LINK_FOLLOWS;
  endfunction

  // Delivery over 5 us with no message counted bad
  task automatic deliver(input integer link, input [8*80-1:0] when);
    reg [31:0] delivered_at;
    reg [31:0] bad_at;
    reg [8*160-1:0] label;
    begin
      delivered_at = delivered[link];
      bad_at = bad[link];
      #(5000000);
      $sformat(label, "link %0d delivers messages %0s (%0d taken, %0d bad)", link, when,
               delivered[link] - delivered_at, bad[link] - bad_at);
      check(delivered[link] - delivered_at >= 7 && bad[link] == bad_at, label);
    end
  endtask

  task automatic trained(input integer link);
    begin
      wait (link_up[link] && training[link][31]);
      #(3000000);
    end
  endtask

  // Link 0: a check must keep the taps of the budget's narrowest window at
  // the same timing, and must not keep a tap off its middle once the far end
  // has moved
  task automatic moved_a_little;
    time lock;
    integer low;
    integer high;
    integer tap;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(0);
      word = training[0];
      tap = word[6:0];
      $display("[%0t ps] link 0 trained on taps %0d and %0d, window taps %0d to %0d", $time, word[6:0], word[14:8],
               window_edge(240 + 833, 1107, tap, -1), window_edge(240 + 833, 1107, tap, 1));

      // Same timing: the narrowest window shows every check position
      $display("[%0t ps] link 0: crd_rx reset alone at the same timing", $time);
      restart(0, 0);
      wait_link(0, lock);
      #(300000);
      $sformat(label, "link 0 back %0.3f us after a crd_rx reset at the same timing, taps kept by the check (%h)",
               lock / 1.0e6, training[0]);
      check(on_time(lock, CHECK_CYCLES) && training[0] == {2'b11, word[29:0]}, label);

      // Far end 0.10 ns later while the link is down
      link0.far_end.set_timing(340, 1107);
      $display("[%0t ps] link 0: far end 0.10 ns later, crd_rx reset alone", $time);
      restart(0, 0);
      wait_link(0, lock);
      #(300000);
      $sformat(label, "link 0 back %0.3f us after a crd_rx reset with the far end 0.10 ns later, the failed check and a sweep (%h)",
               lock / 1.0e6, training[0]);
      check(on_time(lock, FAILED_CHECK_CYCLES + TRAINING_CYCLES) && training[0][31:30] == 2'b10, label);

      // Judge the tap in use, kept or swept
      tap = training[0][6:0];
      low = window_edge(340 + 833, 1107, tap, -1);
      high = window_edge(340 + 833, 1107, tap, 1);
      $sformat(label, "link 0 tap %0d after the check within half a position of the middle %0d.%0d of its window, taps %0d to %0d",
               tap, (low + high) / 2, (low + high) % 2 ? 5 : 0, low, high);
      check(2 * tap - (low + high) <= MIDDLE_TOLERANCE_X2 && (low + high) - 2 * tap <= MIDDLE_TOLERANCE_X2, label);

      // Drift the budget's 0.10 ns further
      link0.far_end.set_timing(340 + DRIFT_PS, 1107);
      deliver(0, "after the 0.10 ns drift");
      low = window_edge(340 + DRIFT_PS + 833, 1107, tap, -1);
      high = window_edge(340 + DRIFT_PS + 833, 1107, tap, 1);
      $sformat(label, "link 0 tap %0d after the check keeps 0.10 ns (%0d taps) after the drift, taps %0d to %0d",
               tap, MARGIN_TAPS, low, high);
      check(tap - low >= MARGIN_TAPS && high - tap >= MARGIN_TAPS, label);

      // Sweep at the same timing for comparison
      link0.far_end.set_timing(340, 1107);
      $display("[%0t ps] link 0: board reset at the moved timing", $time);
      restart(0, 1);
      wait_link(0, lock);
      #(300000);
      tap = training[0][6:0];
      low = window_edge(340 + 833, 1107, tap, -1);
      high = window_edge(340 + 833, 1107, tap, 1);
      $sformat(label, "link 0 swept tap %0d within half a position of the middle %0d.%0d of its window, taps %0d to %0d",
               tap, (low + high) / 2, (low + high) % 2 ? 5 : 0, low, high);
      check(on_time(lock, TRAINING_CYCLES) && training[0][31:30] == 2'b10 &&
            2 * tap - (low + high) <= MIDDLE_TOLERANCE_X2 && (low + high) - 2 * tap <= MIDDLE_TOLERANCE_X2, label);
      link0.far_end.set_timing(340 + DRIFT_PS, 1107);
      deliver(0, "on the swept tap after the 0.10 ns drift");
      low = window_edge(340 + DRIFT_PS + 833, 1107, tap, -1);
      high = window_edge(340 + DRIFT_PS + 833, 1107, tap, 1);
      $sformat(label, "link 0 swept tap %0d keeps 0.10 ns (%0d taps) after the drift, taps %0d to %0d",
               tap, MARGIN_TAPS, low, high);
      check(tap - low >= MARGIN_TAPS && high - tap >= MARGIN_TAPS, label);
      finished = finished + 1;
    end
  endtask

  // Link 1: lane 1 fails the check and lane 0 passes
  task automatic half_bit_one_lane;
    time lock;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(1);
      word = training[1];
      link1.lane_delay = 833;
      $display("[%0t ps] link 1: lane 1 half a bit later, crd_rx reset alone", $time);
      restart(1, 0);
      #(400 * SLOW_PERIOD);
      $sformat(label, "link 1 CREDIT_TRAINING reads zero during the check after the crd_rx reset (%h)", training[1]);
      check(training[1] == 32'd0 && link1.receiver.checking, label);
      #((FAILED_CHECK_CYCLES + 1000 - 400) * SLOW_PERIOD);
      $sformat(label, "link 1 CREDIT_TRAINING reads zero in the sweep after the failed check, no taps chosen (%h)",
               training[1]);
      check(training[1] == 32'd0, label);
      wait_link(1, lock);
      #(300000);
      $sformat(label, "link 1 back %0.3f us after the release, the failed check and a sweep (%h)", lock / 1.0e6,
               training[1]);
      check(on_time(lock, FAILED_CHECK_CYCLES + TRAINING_CYCLES) && training[1][31:30] == 2'b10 &&
            training[1][6:0] == word[6:0] && training[1][14:8] != word[14:8], label);
      deliver(1, "on the swept taps");
      finished = finished + 1;
    end
  endtask

  // Link 2: lane 1 a whole bit later keeps both taps
  task automatic whole_bit_one_lane;
    time lock;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(2);
      word = training[2];
      link2.lane_delay = UNIT_INTERVAL;
      $display("[%0t ps] link 2: lane 1 a whole bit later, crd_rx reset alone", $time);
      restart(2, 0);
      wait_link(2, lock);
      #(300000);
      $sformat(label, "link 2 back %0.3f us after the release with both taps kept by the check (%h)", lock / 1.0e6,
               training[2]);
      check(on_time(lock, CHECK_CYCLES) && training[2] == {2'b11, word[29:0]}, label);
      deliver(2, "with lane 1 a bit later");
      finished = finished + 1;
    end
  endtask

  // Link 3: withhold lane 0's commas during the check
  task automatic lost_alignment_in_check;
    time lock;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(3);
      word = training[3];
      link3.clear_marks;
      $display("[%0t ps] link 3: crd_rx reset alone, lane 0 without commas during the check", $time);
      restart(3, 0);
      #(250 * SLOW_PERIOD);
      link3.far_end.withhold_commas(0, 60);
      wait_link(3, lock);
      #(300000);
      $sformat(label, "link 3 lane 0 out of alignment during the check (%0d)", link3.unaligned_in_check);
      check(link3.unaligned_in_check, label);
      $sformat(label, "link 3 back %0.3f us after the release, the failed check and a sweep, same taps (%h)",
               lock / 1.0e6, training[3]);
      check(on_time(lock, FAILED_CHECK_CYCLES + TRAINING_CYCLES) && training[3] == {2'b10, word[29:0]}, label);
      deliver(3, "after the sweep");
      finished = finished + 1;
    end
  endtask

  // Link 4: character errors during a check, then right after a check
  // that passed
  task automatic errors_and_check;
    time lock;
    time restarted;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(4);
      word = training[4];
      link4.clear_marks;
      $display("[%0t ps] link 4: crd_rx reset alone, twelve columns with bad code during the check", $time);
      restart(4, 0);
      #(380 * SLOW_PERIOD);
      link4.far_end.send_garbage(12);
      wait_link(4, lock);
      #(300000);
      $sformat(label, "link 4 character errors during the check (%0d)", link4.error_in_check);
      check(link4.error_in_check, label);
      $sformat(label, "link 4 back %0.3f us after the release, the failed check and a sweep, same taps (%h)",
               lock / 1.0e6, training[4]);
      check(on_time(lock, FAILED_CHECK_CYCLES + TRAINING_CYCLES) && training[4] == {2'b10, word[29:0]}, label);

      $display("[%0t ps] link 4: crd_rx reset alone, then bad code 1 us after the check", $time);
      restart(4, 0);
      wait_link(4, lock);
      $sformat(label, "link 4 back %0.3f us after the release, taps kept by the check", lock / 1.0e6);
      #(300000);
      check(on_time(lock, CHECK_CYCLES) && training[4] == {2'b11, word[29:0]}, label);
      #(700000);
      link4.clear_marks;
      link4.far_end.send_garbage(8);
      wait (link4.receiver.train_state != 3'd7);
      restarted = $time;
      released[4] = restarted;
      wait (!link_up[4]);
      wait_link(4, lock);
      #(300000);
      $sformat(label, "link 4 trains again from the errors without a check, link back %0.3f us after the start (%h)",
               lock / 1.0e6, training[4]);
      check(on_time(lock, TRAINING_CYCLES) && !link4.checked_since_mark && training[4] == {2'b10, word[29:0]},
            label);
      deliver(4, "after training again");
      finished = finished + 1;
    end
  endtask

  // Link 5: the board reset clears the kept taps
  task automatic board_after_check;
    time lock;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(5);
      word = training[5];
      restart(5, 0);
      wait_link(5, lock);
      #(300000);
      $sformat(label, "link 5 back %0.3f us after a crd_rx reset, taps kept (%h)", lock / 1.0e6, training[5]);
      check(on_time(lock, CHECK_CYCLES) && training[5] == {2'b11, word[29:0]}, label);
      $display("[%0t ps] link 5: board reset", $time);
      restart(5, 1);
      #(100 * SLOW_PERIOD);
      $sformat(label, "link 5 holds no kept taps after the board reset (%0d)", link5.receiver.kept);
      check(!link5.receiver.kept && !link5.receiver.checking, label);
      wait_link(5, lock);
      #(300000);
      $sformat(label, "link 5 back %0.3f us after the board reset through a sweep (%h)", lock / 1.0e6, training[5]);
      check(on_time(lock, TRAINING_CYCLES) && training[5] == {2'b10, word[29:0]}, label);
      finished = finished + 1;
    end
  endtask

  // Link 6: taps 6 and 116 are checked up to the ends of the sweep, and
  // tap 6's position below tap 0 is skipped
  task automatic taps_at_the_ends;
    time lock;
    reg [31:0] word;
    reg [8*160-1:0] label;
    begin
      trained(6);
      word = training[6];
      $sformat(label, "link 6 trained on taps %0d and %0d with runs of %0d and %0d", word[6:0], word[14:8],
               word[21:16], word[29:24]);
      check(word[6:0] == 7'd6 && word[14:8] == 7'd116 && word[21:16] == 6'd4 && word[29:24] == 6'd5, label);
      link6.clear_marks;
      restart(6, 0);
      wait_link(6, lock);
      #(300000);
      $sformat(label, "link 6 back %0.3f us after a crd_rx reset, checked at taps %0d to %0d and %0d to %0d (%h)",
               lock / 1.0e6, link6.lowest_tap[0], link6.highest_tap[0], link6.lowest_tap[1], link6.highest_tap[1],
               training[6]);
      check(on_time(lock, CHECK_CYCLES) && training[6] == {2'b11, word[29:0]} &&
            link6.lowest_tap[0] == 2 && link6.highest_tap[0] == 14 &&
            link6.lowest_tap[1] == 108 && link6.highest_tap[1] == 124, label);
      deliver(6, "on taps 6 and 116");
      finished = finished + 1;
    end
  endtask

  initial begin
    #(1000000);
    @(posedge core_clk);
    board_n = {LINKS{1'b1}};
    $display("[%0t ps] board reset released, training runs", $time);
    fork
      moved_a_little;
      half_bit_one_lane;
      whole_bit_one_lane;
      lost_alignment_in_check;
      errors_and_check;
      board_after_check;
      taps_at_the_ends;
    join_none
    wait (finished == LINKS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a run that hangs
  initial begin
    #(64'd400000000);
    $display("FAIL run time-out (%0d of %0d links finished)", finished, LINKS);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
