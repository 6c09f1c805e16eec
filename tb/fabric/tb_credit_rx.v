// Credit receiver testbench

`timescale 1ps / 1ps

module tb_credit_rx;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer CORE_HALF = 10000;
  localparam integer MAX_MESSAGES = 1024;

  reg         core_clk = 1'b0;
  reg         core_reset_n = 1'b0;
  reg         crd_reset_n = 1'b0;
  reg         crd_eclk = 1'b0;
  reg         crd_sclk = 1'b0;
  wire [1:0]  model_lanes;
  wire        model_clock;

  always #CORE_HALF core_clk = !core_clk;

  // Host clock, its reset and the board reset pin, for the lost message count
  reg host_clk = 1'b0;
  reg host_reset_n = 1'b0;
  reg board_reset_n = 1'b0;

  always #8333 host_clk = !host_clk;

  credit_tx_model #(.UNIT_INTERVAL(UNIT_INTERVAL)) far_end (
    .lane_out(model_lanes), .clock_out(model_clock));

  // Stand in for the PLL: the edge clock a quarter period late, so it
  // samples the middle of each bit, and SCLK divided from it
  always @(model_clock)
    crd_eclk <= #(UNIT_INTERVAL / 2) model_clock;
  always @(posedge crd_eclk)
    crd_sclk <= !crd_sclk;

  // Lane skew: receiver 0 sees lane 1 seven bits late, receiver 1 sees
  // lane 0 a whole character late
  reg [1:0] late_lane1;
  reg [1:0] late_lane0;
  integer   skew [0:1];

  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 2; lane_number = lane_number + 1) begin : skews
      time    change_time [0:63];
      reg     change_value [0:63];
      integer change_head;
      integer change_count;

      initial begin
        change_head = 0;
        change_count = 0;
      end

      always @(model_lanes[lane_number]) begin
        change_time[(change_head + change_count) % 64] = $time;
        change_value[(change_head + change_count) % 64] = model_lanes[lane_number];
        change_count = change_count + 1;
      end

      initial forever begin
        wait (change_count != 0);
        if ($time < change_time[change_head] + skew[lane_number])
          #(change_time[change_head] + skew[lane_number] - $time);
        if (lane_number == 0)
          late_lane0[0] = change_value[change_head];
        else
          late_lane1[1] = change_value[change_head];
        change_head = (change_head + 1) % 64;
        change_count = change_count - 1;
      end
    end
  endgenerate

  always @(model_lanes[0]) late_lane1[0] = model_lanes[0];
  always @(model_lanes[1]) late_lane0[1] = model_lanes[1];

  wire [1:0]  credit_valid;
  wire [55:0] credit_data [0:1];
  wire [1:0]  credit_link_up;
  wire [31:0] messages_bad [0:1];
  wire [31:0] messages_lost [0:1];

  credit_rx receiver0 (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(crd_reset_n),
    .lane_in(late_lane1),
    .core_clk(core_clk), .core_reset_n(core_reset_n),
    .credit_valid(credit_valid[0]), .credit_data(credit_data[0]),
    .credit_link_up(credit_link_up[0]), .messages_bad(messages_bad[0]),
    .board_reset_n(board_reset_n),
    .host_clk(host_clk), .host_reset_n(host_reset_n), .messages_lost(messages_lost[0]));

  credit_rx receiver1 (
    .crd_sclk(crd_sclk), .crd_eclk(crd_eclk), .crd_reset_n(crd_reset_n),
    .lane_in(late_lane0),
    .core_clk(core_clk), .core_reset_n(core_reset_n),
    .credit_valid(credit_valid[1]), .credit_data(credit_data[1]),
    .credit_link_up(credit_link_up[1]), .messages_bad(messages_bad[1]),
    .board_reset_n(board_reset_n),
    .host_clk(host_clk), .host_reset_n(host_reset_n), .messages_lost(messages_lost[1]));

  // Good messages sent, in order
  reg [55:0] expected [0:MAX_MESSAGES-1];
  integer    expected_count;
  integer    next_message [0:1];
  integer    received [0:1];
  integer    mismatches [0:1];
  integer    skipped [0:1];
  reg        in_order;
  integer    receiver;

  // Match messages; while in_order is low, messages may be lost, never repeated
  always @(posedge core_clk)
    for (receiver = 0; receiver < 2; receiver = receiver + 1)
      if (credit_valid[receiver]) begin
        while (!in_order && next_message[receiver] < expected_count &&
               expected[next_message[receiver]] != credit_data[receiver]) begin
          next_message[receiver] = next_message[receiver] + 1;
          skipped[receiver] = skipped[receiver] + 1;
        end
        if (next_message[receiver] >= expected_count ||
            expected[next_message[receiver]] != credit_data[receiver]) begin
          mismatches[receiver] = mismatches[receiver] + 1;
          $display("  receiver %0d: message %0d differs, got %h", receiver,
                   next_message[receiver], credit_data[receiver]);
        end
        next_message[receiver] = next_message[receiver] + 1;
        received[receiver] = received[receiver] + 1;
      end

  integer passed;
  integer failed;
  integer seed;
  integer index;
  integer start_received [0:1];
  integer start_bad [0:1];
  integer start_lost [0:1];
  time    change_start;
  time    fall_time [0:1];
  time    rise_time [0:1];

  task check(input condition, input [8*64-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  task send_random(input integer count);
    integer number;
    reg [7:0]  epoch;
    reg        synced;
    reg [1:0]  traffic_class;
    reg [5:0]  card;
    reg [15:0] limit;
    begin
      for (number = 0; number < count; number = number + 1) begin
        epoch = $random(seed);
        synced = $random(seed);
        traffic_class = $random(seed);
        card = $random(seed);
        limit = $random(seed);
        expected[expected_count] = {epoch, synced, 5'd0, traffic_class, 2'd0, card, limit, 16'd0};
        expected_count = expected_count + 1;
        far_end.send_message(epoch, synced, traffic_class, card, limit);
      end
    end
  endtask

  task mark;
    begin
      for (receiver = 0; receiver < 2; receiver = receiver + 1) begin
        start_received[receiver] = received[receiver];
        start_bad[receiver] = messages_bad[receiver];
        start_lost[receiver] = messages_lost[receiver];
        skipped[receiver] = 0;
      end
    end
  endtask

  // Time from now until both links go down, and until both are up again
  task watch_link(input integer limit_ns);
    integer waited;
    begin
      change_start = $time;
      fall_time[0] = 0;
      fall_time[1] = 0;
      for (waited = 0; waited < limit_ns * 1000 && (fall_time[0] == 0 || fall_time[1] == 0);
           waited = waited + 2 * CORE_HALF) begin
        @(posedge core_clk);
        for (receiver = 0; receiver < 2; receiver = receiver + 1)
          if (!credit_link_up[receiver] && fall_time[receiver] == 0)
            fall_time[receiver] = $time - change_start;
      end
    end
  endtask

  task wait_link_up(input integer limit_ns);
    integer waited;
    begin
      change_start = $time;
      for (waited = 0; waited < limit_ns * 1000 && credit_link_up != 2'b11;
           waited = waited + 2 * CORE_HALF)
        @(posedge core_clk);
      rise_time[0] = $time - change_start;
    end
  endtask

  // Hold the core in reset for 1 us, 60 cycles after the request. This runs in
  // its own process because Verilator 5.046 fails to compile the generated C++
  // for one more fork in the initial block.
  reg hold_core_reset = 1'b0;

  always @(posedge hold_core_reset) begin
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    core_reset_n = 1'b0;
    repeat (50) @(negedge core_clk);
    core_reset_n = 1'b1;
    hold_core_reset = 1'b0;
  end

  // The lost message count through a host reset alone and a board reset pulse
  task count_reset_checks;
    begin
      $display("Resetting the host domain alone");
      mark;
      $display("  MESSAGES_LOST %0d and %0d before the host reset", start_lost[0], start_lost[1]);
      @(negedge host_clk);
      host_reset_n = 1'b0;
      repeat (8) @(negedge host_clk);
      host_reset_n = 1'b1;
      repeat (40) @(posedge host_clk);
      $display("  MESSAGES_LOST %0d and %0d after it", messages_lost[0], messages_lost[1]);
      check(start_lost[0] != 0 && start_lost[1] != 0 &&
            messages_lost[0] == start_lost[0] && messages_lost[1] == start_lost[1],
            "host reset alone: non-zero MESSAGES_LOST kept");

      $display("Pulsing the board reset pin alone, after losing messages to a 1 us core reset");
      hold_core_reset = 1'b1;
      send_random(50);
      far_end.wait_idle;
      wait (!hold_core_reset);
      repeat (40) @(posedge host_clk);
      mark;
      $display("  MESSAGES_LOST %0d and %0d before the board reset", start_lost[0], start_lost[1]);
      @(negedge host_clk);
      board_reset_n = 1'b0;
      repeat (8) @(negedge host_clk);
      board_reset_n = 1'b1;
      repeat (40) @(posedge host_clk);
      $display("  MESSAGES_LOST %0d and %0d after it", messages_lost[0], messages_lost[1]);
      check(start_lost[0] != 0 && start_lost[1] != 0 && messages_lost[0] == 0 && messages_lost[1] == 0,
            "board reset: non-zero MESSAGES_LOST cleared");
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    seed = 11;
    expected_count = 0;
    in_order = 1'b1;
    skew[0] = 10 * UNIT_INTERVAL;
    skew[1] = 7 * UNIT_INTERVAL;
    for (receiver = 0; receiver < 2; receiver = receiver + 1) begin
      next_message[receiver] = 0;
      received[receiver] = 0;
      mismatches[receiver] = 0;
      skipped[receiver] = 0;
    end

    $display("Reset");
    repeat (4) @(posedge core_clk);
    board_reset_n = 1'b1;
    host_reset_n = 1'b1;
    crd_reset_n = 1'b1;
    core_reset_n = 1'b1;
    wait_link_up(5000);
    $display("  link up %0d ns after reset", rise_time[0] / 1000);
    check(credit_link_up == 2'b11, "link up after reset, either lane late");

    $display("Sending 200 messages");
    mark;
    send_random(200);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] == 200 && mismatches[0] == 0, "lane 1 late by 7 bits: 200 messages exact");
    check(received[1] == 200 && mismatches[1] == 0, "lane 0 late by a character: 200 messages exact");
    check(messages_bad[0] == 0 && messages_bad[1] == 0, "no bad messages");

    $display("Sending a message with a bad CRC between two good ones");
    mark;
    send_random(1);
    far_end.send_message_bad_crc(8'h12, 1'b1, 2'd1, 6'd33, 16'h4567);
    send_random(1);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 2 && received[1] - start_received[1] == 2 &&
          mismatches[0] == 0 && mismatches[1] == 0, "bad CRC: only the good messages pass");
    check(messages_bad[0] == 1 && messages_bad[1] == 1, "bad CRC: counted once");

    $display("Stopping the forwarded clock");
    in_order = 1'b0;
    far_end.stop_clock;
    watch_link(5000);
    $display("  link down after %0d ns and %0d ns", fall_time[0] / 1000, fall_time[1] / 1000);
    check(fall_time[0] != 0 && fall_time[0] <= 2000000 && fall_time[1] != 0 &&
          fall_time[1] <= 2000000, "clock stop: link down within 2 us");
    far_end.start_clock;
    wait_link_up(5000);
    $display("  link up %0d ns after the clock restarts", rise_time[0] / 1000);
    check(credit_link_up == 2'b11, "clock stop: link up again");
    mark;
    send_random(50);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 50 && received[1] - start_received[1] == 50 &&
          mismatches[0] == 0 && mismatches[1] == 0, "clock stop: 50 messages after recovery");

    $display("Sending characters with no comma");
    far_end.send_garbage(300);
    watch_link(5000);
    $display("  link down after %0d ns and %0d ns", fall_time[0] / 1000, fall_time[1] / 1000);
    check(fall_time[0] != 0 && fall_time[0] <= 2000000 && fall_time[1] != 0 &&
          fall_time[1] <= 2000000, "lost alignment: link down within 2 us");
    wait_link_up(10000);
    check(credit_link_up == 2'b11, "lost alignment: link up again");
    mark;
    send_random(50);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 50 && received[1] - start_received[1] == 50 &&
          mismatches[0] == 0 && mismatches[1] == 0, "lost alignment: 50 messages after recovery");

    $display("Slipping one bit in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (100) @(posedge core_clk);
        far_end.slip_bit;
      end
    join
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    $display("  %0d and %0d received, %0d and %0d bad", received[0] - start_received[0],
             received[1] - start_received[1], messages_bad[0] - start_bad[0],
             messages_bad[1] - start_bad[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 &&
          received[0] - start_received[0] >= 48 && received[1] - start_received[1] >= 48,
          "bit slip: at most the message in flight is lost");

    $display("Resetting crd_rx alone in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge crd_sclk);
        crd_reset_n = 1'b0;
        repeat (3) @(negedge crd_sclk);
        crd_reset_n = 1'b1;
      end
    join
    far_end.wait_idle;
    wait_link_up(5000);
    repeat (20) @(posedge core_clk);
    mark;
    send_random(20);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    $display("  %0d and %0d received after the reset, %0d and %0d mismatched",
             received[0] - start_received[0], received[1] - start_received[1],
             mismatches[0], mismatches[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 &&
          received[0] - start_received[0] == 20 && received[1] - start_received[1] == 20,
          "crd_rx reset: no stale message, traffic resumes");
    check(messages_bad[0] == start_bad[0] && messages_bad[1] == start_bad[1],
          "crd_rx reset: bad count kept");

    $display("Resetting the core alone in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge core_clk);
        core_reset_n = 1'b0;
        @(negedge core_clk);
        core_reset_n = 1'b1;
        @(posedge core_clk);
        check(credit_valid == 2'b00, "core reset: no message in the first cycle after reset");
      end
    join
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(mismatches[0] == 0 && mismatches[1] == 0, "core reset: no stale or repeated message");
    check(messages_bad[0] == 0 && messages_bad[1] == 0, "core reset: bad count cleared and not refilled");
    mark;
    send_random(20);
    far_end.wait_idle;
    repeat (20) @(posedge core_clk);
    check(received[0] - start_received[0] == 20 && received[1] - start_received[1] == 20 &&
          mismatches[0] == 0 && mismatches[1] == 0, "core reset: traffic resumes");

    $display("Holding the core in reset for 1 us in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge core_clk);
        core_reset_n = 1'b0;
        repeat (50) @(negedge core_clk);
        core_reset_n = 1'b1;
      end
    join
    far_end.wait_idle;
    repeat (40) @(posedge host_clk);
    $display("  %0d and %0d skipped, MESSAGES_LOST grew by %0d and %0d", skipped[0], skipped[1],
             messages_lost[0] - start_lost[0], messages_lost[1] - start_lost[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 && skipped[0] > 0 &&
          received[0] - start_received[0] + skipped[0] == 50 &&
          received[1] - start_received[1] + skipped[1] == 50, "long core reset: messages lost, none repeated");
    check(messages_lost[0] - start_lost[0] == skipped[0] && messages_lost[1] - start_lost[1] == skipped[1],
          "long core reset: MESSAGES_LOST counts every lost message");

    $display("Resetting crd_rx and the core together in mid-traffic");
    mark;
    fork
      send_random(50);
      begin
        repeat (60) @(posedge core_clk);
        @(negedge crd_sclk);
        crd_reset_n = 1'b0;
        repeat (20) @(negedge core_clk);
        core_reset_n = 1'b0;
        repeat (20) @(negedge core_clk);
        crd_reset_n = 1'b1;
        core_reset_n = 1'b1;
      end
    join
    far_end.wait_idle;
    wait_link_up(5000);
    repeat (40) @(posedge host_clk);
    $display("  %0d and %0d skipped, MESSAGES_LOST grew by %0d and %0d", skipped[0], skipped[1],
             messages_lost[0] - start_lost[0], messages_lost[1] - start_lost[1]);
    check(mismatches[0] == 0 && mismatches[1] == 0 &&
          messages_lost[0] - start_lost[0] <= skipped[0] && messages_lost[1] - start_lost[1] <= skipped[1],
          "both resets: none repeated, lost count within missing");

    count_reset_checks;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
